import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from model import schedule  # noqa: E402
from model.device import KIND_ACT, KIND_GRU  # noqa: E402
from model.network import network, statistics, calibration_packets  # noqa: E402

KINDS = {0: "ACT", 1: "GRU", 2: "PCM"}
FUNCS = {0: "none", 1: "ELU", 2: "sigmoid", 3: "tanh"}
CORE_HZ = 1.45e9
FRAME_SECONDS = 0.040
LANE_COUNTS = (24, 32, 40, 48, 56, 64)


def layer_table(net):
    lines = ["layer  kind  func     K  S   in  out  rate  groups  cols  rows  wbase  MACs/frame  issue/frame"]
    for index, config in enumerate(net.configs):
        if config.kind == KIND_ACT:
            out = config.out_vec_words * 8
        elif config.kind == KIND_GRU:
            out = config.b_vec_words * 8
        else:
            out = config.samples
        rows = config.groups * config.cols
        lines.append("%5d  %-4s  %-7s %2d %2d %4d %4d %5d %7d %5d %5d %6d %11d %12d" % (
            index, KINDS[config.kind], FUNCS[config.func], config.taps, config.stride if config.kind == KIND_ACT else 1,
            net.cin(index), out, config.rate, config.groups, config.cols, rows, config.wbase,
            net.real_macs_per_step(index) * config.rate, net.issue_cycles_per_step(index) * config.rate))
    issue = sum(net.issue_cycles_per_step(i) * c.rate for i, c in enumerate(net.configs))
    lines.append("total: %d MACs, %d weight rows (%d loaded), %d issue cycles a frame at %d lanes" % (
        net.macs_per_frame(), net.rows(), len(net.loaded_rows), issue, net.lanes))
    return lines


def memory_map(net):
    lines = ["activation map (64-bit words): latent %d..%d" % (net.latent_addr, net.latent_addr + 3)]
    for index, config in enumerate(net.configs):
        if config.out_ring_words:
            lines.append("  layer %d out ring %d..%d, %d vectors of %d words" % (
                index, config.out_base, config.out_base + config.out_ring_words - 1, config.out_len, config.out_vec_words))
    lines.append("context runs (state image in order):")
    offset = 0
    for entry, run in enumerate(net.runs):
        lines.append("  run %d: words %d..%d at activation %d..%d%s" % (
            entry, offset, offset + run.words - 1, run.address, run.address + run.words - 1, ", hidden" if run.hidden else ""))
        offset += run.words
    lines.append("state: %d words of 64 bits = %d bytes of the 1024 a call" % (offset, 8 * offset))
    return lines


def lane_table(net):
    macs = net.macs_per_frame()
    # a step whose outputs do not fill whole groups leaves lanes idle, so below 64 lanes the
    # 64-output layers take two groups and the issue count is well above MACs / lanes
    lines = ["lanes  issue cycles/frame  padding  MACs/lanes  MACs/cycle  frames/40 ms (issue only)"]
    for lanes in LANE_COUNTS:
        issue = sum(net.issue_cycles_per_step(i, lanes) * c.rate for i, c in enumerate(net.configs))
        active = sum(net.groups_at(i, lanes) * c.cols * c.rate for i, c in enumerate(net.configs))
        lines.append("%5d %19d %8d %11d %11.1f %10.1f" % (
            lanes, issue, issue - active, macs // lanes, macs / issue, CORE_HZ * FRAME_SECONDS / issue))
    return lines


def schedule_lines(net, frames, lanes_list=(64,)):
    lines = []
    for lanes in lanes_list:
        run = schedule.simulate(net, frames, lanes)
        issue = sum(net.issue_cycles_per_step(i, lanes) * c.rate for i, c in enumerate(net.configs))
        first, last = run.frames[0], run.frames[-1]
        per_frame = (last[1] - first[0]) / frames
        lines.append("lanes %d: %d frames back to back in %d cycles, %.0f a frame (issue %d, overhead %.0f)" % (
            lanes, frames, run.end, per_frame, issue, per_frame - issue))
        overhead = schedule.TAKE_CYCLES + schedule.GATHER_CYCLES + 2 * (net.state_words() + schedule.STATE_LATENCY)
        lines.append("  switch, gather, state load and store: %d cycles a frame, pipeline %d cycles issue to commit" % (
            overhead, schedule.PIPELINE_CYCLES))
        if run.end > schedule.WINDOW:
            issued = schedule.window_minimum(schedule.mac_curve(run)) / (schedule.WINDOW / 1000)
            port = schedule.window_minimum(schedule.word_curve(net, run)) / (schedule.WINDOW / 1000)
            lines.append("  lowest MACs per 1,000 cycles over %d-cycle windows: %.0f as issued, %.0f as seen at the PCM port" % (
                schedule.WINDOW, issued, port))
        words = run.words[:3]
        lines.append("  first PCM words at the port (cycle): " + ", ".join("%.0f" % w[0] for w in words))
    return lines


def statistics_lines(net):
    lines = ["layer  mult  shift  q rms  saturated  zero out  out rms"]
    for config, row in zip(net.configs, statistics(net, calibration_packets(net.seed + 5))):
        lines.append("%5d %5d %6d %6.1f %9.4f %9.4f %8.1f" % (
            row["layer"], config.mult, config.shift, row["q_rms"], row["saturated"], row["zero_out"], row["out_rms"]))
    return lines


def main():
    parser = argparse.ArgumentParser(description="network figures")
    parser.add_argument("--network", default="reference", choices=("reference", "workload", "small"))
    parser.add_argument("--frames", type=int, default=3)
    parser.add_argument("--registers", action="store_true", help="print the register image")
    args = parser.parse_args()
    net = network(args.network)
    sections = [layer_table(net), memory_map(net), lane_table(net), statistics_lines(net),
                schedule_lines(net, args.frames, (64, 56, 48) if args.network != "small" else (64,))]
    if args.registers:
        sections.append(["%04x %04x" % pair for pair in net.registers()])
    print("\n\n".join("\n".join(section) for section in sections))


if __name__ == "__main__":
    main()
