#!/usr/bin/env python3
"""Proof by k-induction that no unit assertion fails before the first reset of its clock domain.

Every register of the unit starts arbitrary except its reset flags, which keep their declared value, and every
input and clock is free. A proof covers the assertions of one clock domain at each edge of its clock up to and
including the first edge that samples the domain's reset low. The work folder gets the translated copy of the
unit, the memory models, the window checker, the .sby file and the run.
"""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MODELS = os.path.join(ROOT, "tb", "models")

# unit: top module, files with the unit first, and per clock domain its clock, reset, flag and assertion count
UNITS = {
    "activation": {
        "top": "ncd_activation",
        "files": ["rtl/ncd_activation.sv", "rtl/ncd_sram_256x64.sv"],
        "domains": {"core": ("clk", "rst_n", "reset_seen", 1)},
    },
    "pcm_fifo": {
        "top": "ncd_pcm_fifo",
        "files": ["rtl/ncd_pcm_fifo.sv", "rtl/ncd_synchronizer.sv", "rtl/ncd_async_fifo.sv",
                  "rtl/ncd_sram_2clk_64x64.sv"],
        "domains": {"core": ("core_clk", "core_rst_n", "core_reset_seen", 3)},
    },
    "ring_node": {
        "top": "ncd_ring_node",
        "files": ["rtl/ncd_ring_node.sv", "rtl/ncd_synchronizer.sv", "rtl/ncd_async_fifo.sv"],
        "domains": {"ring": ("ring_clk", "ring_rst_n", "ring_reset_seen", 3),
                    "core": ("core_clk", "core_rst_n", "core_side_reset_seen", 1)},
    },
    "registers": {
        "top": "ncd_registers",
        "files": ["rtl/ncd_registers.sv", "rtl/ncd_clock_gate.sv"],
        "domains": {"core": ("clk", "rst_n", "reset_seen", 2)},
    },
    "post": {
        "top": "ncd_post",
        "files": ["rtl/ncd_post.sv", "rtl/ncd_clock_gate.sv", "rtl/ncd_requant.sv", "rtl/ncd_pwl.sv"],
        "domains": {"core": ("clk", "rst_n", "reset_seen", 5)},
    },
}

KIT_CELL = re.compile(r"\b(\w+_ASAP7_75t_[A-Z]+)\s+\w+\s*\(")
MEMORY = re.compile(r"\b(fakeram\w*|fakeregfile\w*)\s+\w+\s*\(")
TEMPORAL = re.compile(r"##|\[\*|\[->|\[=|\b(throughout|within|intersect|until|s_until|eventually|s_eventually|"
                      r"nexttime|s_nexttime|always|s_always|not|and|or|implies|iff)\b|\$(rose|fell|changed)\b")

# the window flag is sampled at the edge before it updates, so the edge that samples the first low reset is
# checked and the next edge is the first one assumed away. attempts are the registered antecedents of the
# non-overlapping implications, each of which must start false inside the window
WINDOW = """module reset_window #(
  parameter int ATTEMPTS = 1
) (
  input logic                clk,
  input logic                rst_n,
  input logic                flag,
  input logic [ATTEMPTS-1:0] attempts
);

  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_done <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    assume (!reset_done);
    assert (!flag);
  end

  always_comb begin
    assert (!flag || reset_done);
    assert (attempts == '0 || reset_done);
  end

endmodule

bind {top} reset_window #(.ATTEMPTS({count})) u_reset_window (
  .clk     ({clock}),
  .rst_n   ({reset}),
  .flag    ({flag}),
  .attempts({attempts})
);
"""

# the harness adds three assertions; the unit's own are counted, then those of other domains are deleted
SBY = """[options]
mode prove
depth {depth}
multiclock on
timeout {timeout}

[engines]
smtbmc yices

[script]
{read_memories}read_slang --no-implicit-memories --top {top} {sources} reset_window.sv
prep -top {top}
flatten
select -assert-count {all_asserts} t:$check r:FLAVOR=assert %i
select -assert-count {unit_asserts} {unit_checks}
select -assert-none a:init {initialized} %d
delete {unit_checks} w:{clock} %co:+[TRG] t:$check %i %d
select -assert-count {domain_asserts} {unit_checks}
delete -output o:*
opt_clean

[files]
{files}
"""


def closing(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses from offset %d" % start)


def split_implication(body):
    depth = 0
    found = []
    for index in range(len(body) - 2):
        if body[index] in "([{":
            depth += 1
        elif body[index] in ")]}":
            depth -= 1
        elif depth == 0 and body[index:index + 3] in ("|->", "|=>"):
            found.append(index)
    if len(found) > 1:
        raise ValueError("more than one implication in %r" % body)
    if not found:
        return None, None, body.strip()
    return body[:found[0]].strip(), body[found[0]:found[0] + 3], body[found[0] + 3:].strip()


def replace_stable(expression):
    while True:
        match = re.search(r"\$stable\s*\(", expression)
        if not match:
            return expression
        end = closing(expression, match.end() - 1)
        argument = expression[match.end():end]
        expression = "%s((%s) == $past(%s))%s" % (expression[:match.start()], argument, argument,
                                                  expression[end + 1:])


def translate(text, name):
    """Concurrent assertions in the boolean form that read_slang takes, and the attempt registers added.

    A |-> C of booleans is !A || C, and $stable(x) is x == $past(x). A |=> C becomes a register of A, cleared
    at the start because no attempt precedes the first edge, and a check of C at the next edge. Its disable iff
    then covers the second edge only, so the rewritten check can fail wherever the original can. Line numbers
    are kept.
    """
    pieces = []
    attempts = []
    position = 0
    for index, match in enumerate(re.finditer(r"\bassert\s+property\s*\(", text)):
        open_at = match.end() - 1
        close_at = closing(text, open_at)
        statement_end = text.index(";", close_at)
        line = text.count("\n", 0, match.start()) + 1
        inner = text[open_at + 1:close_at].strip()
        clock = re.match(r"@\s*\(\s*posedge\s+(\w+)\s*\)\s*", inner)
        if not clock:
            raise ValueError("%s:%d: the assertion has no posedge clock" % (name, line))
        rest = inner[clock.end():]
        disable = ""
        head = re.match(r"disable\s+iff\s*\(", rest)
        if head:
            end = closing(rest, head.end() - 1)
            disable = rest[:end + 1] + " "
            rest = rest[end + 1:]
        if TEMPORAL.search(rest):
            raise ValueError("%s:%d: the assertion uses a sequence operator that is not translated" % (name, line))
        antecedent, operator, consequent = split_implication(rest)
        consequent = replace_stable(consequent)
        prefix = ""
        if operator is None:
            body = "(%s)" % consequent
        elif operator == "|->":
            body = "!(%s) || (%s)" % (replace_stable(antecedent), consequent)
        else:
            attempt = "reset_proof_attempt_%d" % index
            prefix = "logic %s = 1'b0; always_ff @(posedge %s) %s <= %s; " % (
                attempt, clock.group(1), attempt, replace_stable(antecedent))
            body = "!%s || (%s)" % (attempt, consequent)
            attempts.append((attempt, clock.group(1)))
        original = text[match.start():statement_end + 1]
        pieces.append(text[position:match.start()])
        pieces.append("%sassert property (@(posedge %s) %s%s);" % (prefix, clock.group(1), disable, body))
        pieces.append("\n" * original.count("\n"))
        position = statement_end + 1
    pieces.append(text[position:])
    result = "".join(pieces)
    if re.search(r"\|->|\|=>|\$stable", result):
        raise ValueError("%s: an implication or $stable is left after translation" % name)
    return result, attempts


def assertion_spans(text):
    spans = []
    for match in re.finditer(r"^\s*assert\b", text, re.M):
        spans.append((match.start(), text.index(";", match.end())))
    return spans


def drop_flag(text, flags, number, name):
    """The flag replaced by 1 in assertion number (from 1), or in the guard of its block."""
    spans = assertion_spans(text)
    if not 1 <= number <= len(spans):
        raise ValueError("%s has no assertion %d" % (name, number))
    start, end = spans[number - 1]
    pattern = re.compile(r"\b(%s)\b" % "|".join(flags))
    if pattern.search(text[start:end]):
        return text[:start] + pattern.sub("1'b1", text[start:end], count=1) + text[end:]
    guard_start = text.rfind("if (", 0, start)
    guard_end = text.index("\n", guard_start)
    if guard_start < 0 or not pattern.search(text[guard_start:guard_end]):
        raise ValueError("%s: assertion %d reads no reset flag" % (name, number))
    return text[:guard_start] + pattern.sub("1'b1", text[guard_start:guard_end], count=1) + text[guard_end:]


def free_memory(name):
    """Ports of the macro model, with its read data free at every step."""
    with open(os.path.join(MODELS, name + ".sv")) as handle:
        text = handle.read()
    header = text[:text.index(");") + 2]
    body = ""
    for width, port in re.findall(r"output\s+logic\s*(\[[^\]]+\])?\s*(\w+)", header):
        body += "  (* anyseq *) logic %s free_%s;\n  assign %s = free_%s;\n" % (width, port, port, port)
    return "%s\n\n%s\nendmodule\n" % (header, body)


def prepare(unit, domain, folder, args):
    setting = UNITS[unit]
    clock, reset, flag, domain_asserts = setting["domains"][domain]
    flags = [entry[2] for entry in setting["domains"].values()]
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    # unit copy
    unit_name = setting["files"][0]
    with open(os.path.join(ROOT, unit_name)) as handle:
        text = handle.read()
    unit_asserts = len(assertion_spans(text))
    listed = sum(entry[3] for entry in setting["domains"].values())
    if unit_asserts != listed:
        raise ValueError("%s holds %d assertions, the table lists %d" % (unit_name, unit_asserts, listed))
    for number in args.drop_flag.get(unit, []):
        text = drop_flag(text, flags, number, unit_name)
    if unit in args.flag_high:
        for name in flags:
            text, changed = re.subn(r"\blogic\s+%s\s*=\s*1'b0\s*;" % name, "logic %s = 1'b1;" % name, text)
            if changed != 1:
                raise ValueError("%s: the declaration of %s is not found" % (unit_name, name))
    text, attempts = translate(text, unit_name)
    attempts = [name for name, edge in attempts if edge == clock]
    unit_copy = os.path.join(folder, os.path.basename(unit_name))
    with open(unit_copy, "w") as handle:
        handle.write(text)

    # kit cells and memories
    sources = [unit_copy] + [os.path.join(ROOT, name) for name in setting["files"][1:]]
    design_text = "".join(open(path).read() for path in sources)
    for cell in sorted(set(KIT_CELL.findall(design_text))):
        model = os.path.join(MODELS, cell + ".sv")
        if not os.path.exists(model):
            raise ValueError("tb/models has no model of %s" % cell)
        sources.append(model)
    files = list(sources)
    read_memories = ""
    memories = sorted(set(MEMORY.findall(design_text)))
    if memories:
        with open(os.path.join(folder, "free_memories.v"), "w") as handle:
            handle.write("\n".join(free_memory(name) for name in memories))
        files.append(os.path.join(folder, "free_memories.v"))
        read_memories = "read_verilog -sv -formal free_memories.v\n"

    # window and proof
    with open(os.path.join(folder, "reset_window.sv"), "w") as handle:
        handle.write(WINDOW.format(top=setting["top"], count=max(len(attempts), 1), clock=clock, reset=reset,
                                   flag=flag, attempts="{%s}" % ", ".join(attempts) if attempts else "1'b0"))
    files.append(os.path.join(folder, "reset_window.sv"))
    initialized = flags + ["u_reset_window.reset_done", "reset_proof_attempt_*"]
    unit_checks = "t:$check r:FLAVOR=assert %%i a:src=%s:* %%i" % os.path.basename(unit_name)
    sby_file = os.path.join(folder, "reset_proof.sby")
    with open(sby_file, "w") as handle:
        handle.write(SBY.format(
            depth=args.depth, timeout=args.timeout, read_memories=read_memories, top=setting["top"],
            sources=" ".join(os.path.basename(path) for path in sources), all_asserts=unit_asserts + 3,
            unit_asserts=unit_asserts, unit_checks=unit_checks,
            initialized=" ".join("w:" + name for name in initialized) + " %u" * (len(initialized) - 1),
            clock=clock, domain_asserts=domain_asserts, files="\n".join(files)))
    return sby_file


def prove(unit, domain, work, args):
    clock, reset, _, count = UNITS[unit]["domains"][domain]
    name = "%s/%s" % (unit, domain)
    folder = os.path.join(work, "%s_%s" % (unit, domain))
    try:
        sby_file = prepare(unit, domain, folder, args)
    except (OSError, ValueError) as error:
        print("reset-proof: %s FAIL, %s" % (name, error))
        return False

    log = os.path.join(folder, "sby.log")
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(["sby", "-f", "-j", "2", "-d", os.path.join(folder, "run"), sby_file],
                                   cwd=folder, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True,
                                   env=dict(os.environ, TMPDIR="/tmp"))
        try:
            status = process.wait(timeout=args.timeout + 60)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, 9)
            process.wait()
            print("reset-proof: %s FAIL, sby gave no answer within %d s (%s)" % (name, args.timeout + 60, log))
            return False
    seconds = time.time() - started

    text = open(log).read()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if status == 0 and done == [("PASS", "0")] and "successful proof by k-induction" in text:
        print("reset-proof: %s PASS, %d assertion%s on %s up to the first edge that samples %s low, "
              "induction depth %d, %.0f s" % (name, count, "" if count == 1 else "s", clock, reset, args.depth,
                                               seconds))
        return True
    print("reset-proof: %s FAIL, sby exit %d, %s (%s)" % (name, status, done[-1][0] if done else "no result", log))
    failed = re.findall(r"summary:\s+failed assertion (\S+) at (\S+)( step \d+)?", text)
    for location in sorted({place for _, place, _ in failed}):
        steps = sorted({step.strip() for _, place, step in failed if place == location and step})
        print("  failed assertion at %s%s" % (location, ", " + ", ".join(steps) if steps else ""))
    for line in sorted(set(re.findall(r"ERROR: .*", text))):
        print("  " + line)
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("units", nargs="*", default=list(UNITS), help="units to prove, all by default")
    parser.add_argument("--work", required=True, help="folder for the proofs, outside the repository or in build/")
    parser.add_argument("--depth", type=int, default=4, help="induction depth in solver steps")
    parser.add_argument("--timeout", type=int, default=600, help="time limit of each proof in seconds")
    parser.add_argument("--drop-flag", action="append", default=[], metavar="UNIT:N",
                        help="negative run: the reset flag taken out of assertion N of the unit")
    parser.add_argument("--flag-high", action="append", default=[], metavar="UNIT",
                        help="negative run: the unit's reset flags start at 1")
    args = parser.parse_args()

    unknown = [unit for unit in args.units + args.flag_high if unit not in UNITS]
    drops = {}
    for entry in args.drop_flag:
        unit, _, number = entry.partition(":")
        if unit in UNITS and number.isdigit():
            drops.setdefault(unit, []).append(int(number))
        else:
            unknown.append(entry)
    if unknown:
        sys.exit("reset-proof: unknown unit or setting %s" % ", ".join(unknown))
    args.drop_flag = drops

    work = os.path.abspath(args.work)
    inside = os.path.commonpath([work, ROOT]) == ROOT
    if inside and os.path.commonpath([work, os.path.join(ROOT, "build")]) != os.path.join(ROOT, "build"):
        sys.exit("reset-proof: the work folder must lie outside the repository or in build/")
    for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2"):
        if shutil.which(tool) is None:
            print("reset-proof: FAIL, %s is not on PATH" % tool)
            return 1
    os.makedirs(work, exist_ok=True)

    results = [prove(unit, domain, work, args) for unit in args.units for domain in UNITS[unit]["domains"]]
    if all(results):
        print("reset-proof: PASS, %d proofs of %d units" % (len(results), len(args.units)))
        return 0
    print("reset-proof: FAIL, %d of %d proofs did not pass (%s)" % (results.count(False), len(results), work))
    return 1


if __name__ == "__main__":
    sys.exit(main())
