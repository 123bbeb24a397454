#!/usr/bin/env python3
"""Equivalence proof of a surviving mutant against the RTL, on the module that holds it.

The mutated copy and the Yosys script go to the work folder, outside the repository. The proof passes only when
Yosys runs to the end and every equivalence point is proven.
"""
import argparse
import os
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))

# kit cells in the RTL, as the same logic in both designs; the proof steps every register at each cycle, so a
# clock gate is a plain gate here
CELL_MODELS = """module ICGx1_ASAP7_75t_L (input CLK, input ENA, input SE, output GCLK);
  assign GCLK = CLK & (ENA | SE);
endmodule
module AO22x1_ASAP7_75t_L (input A1, input A2, input B1, input B2, output Y);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule
"""

# number in the sign-off draw: module, files, the mutated file, its text and the mutant's text
MUTANTS = {
    25: {
        "module": "ncd_post",
        "files": ["rtl/ncd_post.sv", "rtl/ncd_requant.sv", "rtl/ncd_pwl.sv", "rtl/ncd_clock_gate.sv"],
        "mutated": "rtl/ncd_post.sv",
        "text": "pcm_held[i] <= (pcm_total >= 3'd4) ? pcm_lane[i + 4] : pcm_lane[i];",
        "mutant": "pcm_held[i] <= ({pcm_total[2:1], 1'b0} >= 3'd4) ? pcm_lane[i + 4] : pcm_lane[i];",
    },
}

SCRIPT = """read_verilog -sv {models}
read_slang --top {module} --ignore-assertions {gold}
hierarchy -top {module}
proc
flatten
memory -nomap
memory_map
opt_clean
rename {module} gold
design -stash gold
read_verilog -sv {models}
read_slang --top {module} --ignore-assertions {gate}
hierarchy -top {module}
proc
flatten
memory -nomap
memory_map
opt_clean
rename {module} gate
design -stash gate
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
equiv_make gold gate equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
"""


def mutate(number, work):
    mutant = MUTANTS[number]
    with open(os.path.join(ROOT, mutant["mutated"])) as handle:
        text = handle.read()
    if text.count(mutant["text"]) != 1:
        sys.exit("mutant %d: the mutated text is not found exactly once in %s" % (number, mutant["mutated"]))
    path = os.path.join(work, "mutant%d_%s" % (number, os.path.basename(mutant["mutated"])))
    with open(path, "w") as handle:
        handle.write(text.replace(mutant["text"], mutant["mutant"]))
    return path


def prove(number, work, timeout):
    mutant = MUTANTS[number]
    os.makedirs(work, exist_ok=True)
    models = os.path.join(work, "cells.v")
    with open(models, "w") as handle:
        handle.write(CELL_MODELS)
    gold = [os.path.join(ROOT, f) for f in mutant["files"]]
    gate = [mutate(number, work) if f == mutant["mutated"] else os.path.join(ROOT, f) for f in mutant["files"]]
    script = os.path.join(work, "mutant%d.ys" % number)
    with open(script, "w") as handle:
        handle.write(SCRIPT.format(models=models, module=mutant["module"], gold=" ".join(gold), gate=" ".join(gate)))
    log = os.path.join(work, "mutant%d.log" % number)
    command = ["yosys", "-q", "-l", log, "-s", script]
    try:
        result = subprocess.run(command, cwd=work, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                timeout=timeout, env=dict(os.environ, TMPDIR="/tmp"))
        status = result.returncode
    except subprocess.TimeoutExpired:
        print("mutant %d: FAIL, no answer within %d s (%s)" % (number, timeout, log))
        return False
    text = open(log).read() if os.path.exists(log) else ""
    found = re.search(r"Found (\d+) \$equiv cells.*?\n.*?Of those cells (\d+) are proven and (\d+) are unproven", text, re.S)
    if status != 0 or not found or found.group(3) != "0":
        print("mutant %d: FAIL, yosys exit %d, %s (%s)" % (number, status, found.group(0).replace("\n", " ") if found else "no equivalence status", log))
        return False
    print("mutant %d: PASS, %s of %s equivalence points of %s proven (%s)" % (number, found.group(2), found.group(1), mutant["module"], log))
    return True


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("numbers", type=int, nargs="*", default=sorted(MUTANTS))
    parser.add_argument("--work", required=True, help="folder for the mutated copy, script and log")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()
    unknown = [n for n in args.numbers if n not in MUTANTS]
    if unknown:
        sys.exit("no proof is set up for mutant %s" % ", ".join(map(str, unknown)))
    results = [prove(n, args.work, args.timeout) for n in args.numbers]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
