#!/usr/bin/env python3
"""Shifts a random pattern through every scan chain of a netlist in Verilator."""

import argparse
import glob
import json
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
from netlist import Netlist  # noqa: E402

# the Liberty reader skips the clock gates, whose function is a statetable
CLOCK_GATE = """module {name} (input CLK, input ENA, input SE, output GCLK);
  reg enable;
  always @(CLK or ENA or SE)
    if (!CLK)
      enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
"""


def macro_stub(lef_path):
    """A module for each macro in a LEF, outputs held low."""
    text = open(lef_path).read()
    modules = []
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, flags=re.S | re.M):
        ports = {}
        for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)(.*?)^\s*END\s+\1", body, flags=re.S | re.M):
            if re.search(r"USE\s+(POWER|GROUND)", pin_body):
                continue
            direction = "output" if re.search(r"DIRECTION\s+OUTPUT", pin_body) else "input"
            match = re.match(r"(\w+)\[(\d+)\]$", pin)
            base, bit = (match.group(1), int(match.group(2))) if match else (pin, None)
            low, high, _ = ports.get(base, (bit, bit, direction))
            if bit is not None:
                low, high = min(low, bit), max(high, bit)
            ports[base] = (low, high, direction)
        lines = []
        for base, (low, high, direction) in ports.items():
            width = f" [{high}:{low}]" if high is not None else ""
            lines.append(f"  {direction}{width} {base}")
        assigns = [f"  assign {base} = 0;" for base, (_, _, d) in ports.items() if d == "output"]
        modules.append(f"module {name} (\n" + ",\n".join(lines) + "\n);\n" + "\n".join(assigns) + "\nendmodule\n")
    return modules


def testbench(design, record, cycles, seed):
    chains = record["chains"]
    clocks = sorted({chain["clock"] for chain in chains})
    random.seed(seed)
    scan_width = len(chains)
    connections = []
    for port, width in design.inputs.items():
        if port in clocks:
            value = "clock"
        elif port in ("scan_en", "test_mode") or port.endswith("rst_n"):
            value = "1'b1"
        elif port == "scan_in":
            value = "scan_in"
        else:
            value = "'0"
        connections.append(f"    .{port}({value})")
    connections.append("    .scan_out(scan_out)")
    scan_ports = design.inputs.get("scan_in")
    if scan_ports is None or design.outputs.get("scan_out") is None:
        raise ValueError("the netlist has no scan_in and scan_out buses")
    ports = max(scan_ports) + 1
    if scan_width > ports:
        raise ValueError(f"{scan_width} chains for {ports} scan ports")
    patterns = [random.getrandbits(ports) for _ in range(cycles)]
    digits = (ports + 3) // 4
    checks = []
    for chain in chains:
        index, length, flip = chain["index"], chain["length"], chain["inversions"] % 2
        checks.append(f"""      if (cycle >= {length} && scan_out[{index}] !== (pattern[cycle - {length}][{index}] ^ 1'b{flip})) begin
        if (errors[{index}] == 0)
          $display("chain {index}: first mismatch at cycle %0d", cycle);
        errors[{index}]++;
      end""")
    reports = "\n".join(
        f'    $display("chain {c["index"]} {c["clock"]} {c["length"]} flops: %s", errors[{c["index"]}] == 0 ? "PASS" : "FAIL");'
        for c in chains)
    check_list = "\n".join(checks)
    port_list = ",\n".join(connections)
    table = "\n".join(f"    pattern[{i}] = {ports}'h{value:0{digits}x};" for i, value in enumerate(patterns))
    return f"""module scan_shift_tb;
  logic clock = 1'b0;
  logic [{ports - 1}:0] scan_in = '0;
  wire [{ports - 1}:0] scan_out;
  logic [{ports - 1}:0] pattern [0:{cycles - 1}];
  int errors [0:{ports - 1}];
  int failed = 0;

  {design.name} dut (
{port_list}
  );

  initial begin
{table}
    for (int i = 0; i < {ports}; i++)
      errors[i] = 0;
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      scan_in = pattern[cycle];
      #5;
{check_list}
      clock = 1'b1;
      #5;
      clock = 1'b0;
    end
{reports}
    for (int i = 0; i < {ports}; i++)
      if (errors[i] != 0)
        failed++;
    $display("SCAN SHIFT %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end
endmodule
"""


def main():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("chains", help="scan_chains.json written by the stitch")
    parser.add_argument("--top", default="ncd")
    parser.add_argument("--work", default="build/scan_shift")
    parser.add_argument("--lef", nargs="*", default=None, help="macro LEFs (default: the fakerams that the netlist uses)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--threads", type=int, default=4)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    design = Netlist(args.netlist, args.top)
    record = json.load(open(args.chains))
    if not record.get("chains"):
        print("scan shift: the record holds no chains")
        return 1
    cells = {cell for cell, _ in design.instances.values()}

    platform = os.path.join(flow_home, "platforms", "asap7")
    flavors = sorted({match.group(1) for cell in cells for match in [re.search(r"_ASAP7_75t_(\w+)$", cell)] if match})
    vt_names = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
    libraries = []
    for flavor in flavors:
        for group in ("AO", "OA", "INVBUF", "SIMPLE", "SEQ"):
            libraries += glob.glob(os.path.join(platform, "lib", "NLDM", f"asap7sc7p5t_{group}_{vt_names[flavor]}_TT_*.lib*"))
    gates = sorted(cell for cell in cells if cell.startswith("ICG"))
    models = os.path.join(args.work, "models.v")
    with open(models, "w") as out:
        for gate in gates:
            out.write(CLOCK_GATE.format(name=gate))
        lefs = args.lef
        if lefs is None:
            lefs = [path for path in glob.glob(os.path.join(platform, "lef", "fake*.lef"))
                    if os.path.basename(path)[:-4] in cells]
        for lef in lefs:
            for module in macro_stub(lef):
                out.write(module)

    flat = os.path.join(args.work, "flat.v")
    script = [f"read_liberty -ignore_miss_func {lib}" for lib in libraries]
    script += [f"read_verilog {models}", f"read_verilog {args.netlist}",
               f"hierarchy -check -top {args.top}", "flatten", "proc", f"write_verilog -noattr {flat}"]
    yosys = subprocess.run(["yosys", "-q", "-p", "; ".join(script)], capture_output=True, text=True)
    if yosys.returncode != 0:
        print(yosys.stdout[-3000:] + yosys.stderr[-3000:])
        print("scan shift: could not build the model")
        return 1

    longest = max(chain["length"] for chain in record["chains"])
    bench = os.path.join(args.work, "scan_shift_tb.sv")
    with open(bench, "w") as out:
        out.write(testbench(design, record, 2 * longest + 16, args.seed))

    build = subprocess.run(
        ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "--x-initial", "unique",
         "-j", str(args.threads), "--top-module", "scan_shift_tb", "-Mdir", os.path.join(args.work, "obj"),
         "-o", "scan_shift", bench, flat],
        capture_output=True, text=True)
    if build.returncode != 0:
        print(build.stdout[-3000:] + build.stderr[-3000:])
        print("scan shift: verilator failed")
        return 1
    run = subprocess.run([os.path.join(args.work, "obj", "scan_shift")], capture_output=True, text=True)
    print(run.stdout, end="")
    if run.returncode != 0 or "SCAN SHIFT PASS" not in run.stdout:
        print(run.stderr[-2000:])
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
