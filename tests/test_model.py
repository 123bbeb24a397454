import filecmp
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, make_cases, schedule  # noqa: E402
from model.device import (  # noqa: E402
    Device, KIND_ACT, KIND_GRU, KIND_PCM, REG_CALL_OPEN, REG_CB_COMMIT, REG_CONTROL, REG_LAYERS, REG_WEIGHT_COMMIT,
    REG_WEIGHT_STAGE,
)
from model.network import network, statistics, calibration_packets  # noqa: E402


# piecewise-linear functions
@pytest.mark.parametrize("func, table", [
    (arith.FUNC_SIGMOID, arith.SIGMOID), (arith.FUNC_TANH, arith.TANH), (arith.FUNC_ELU, arith.ELU)])
def test_pwl_breakpoints(func, table):
    for segment in range(8):
        assert arith.pwl(32 * (segment - 4), func) == min(table[segment], 127)


def test_pwl_ends():
    assert arith.pwl(-128, arith.FUNC_SIGMOID) == 1
    assert arith.pwl(127, arith.FUNC_SIGMOID) == 31
    assert arith.pwl(-128, arith.FUNC_TANH) == -32
    assert arith.pwl(127, arith.FUNC_TANH) == 32
    assert arith.pwl(-128, arith.FUNC_ELU) == -31
    assert arith.pwl(127, arith.FUNC_ELU) == 127
    assert arith.pwl(-5, arith.FUNC_NONE) == -5


def test_pwl_rounding():
    # q = 1 in segment 4 of sigmoid: 16 + ((1 * 7 + 16) >> 5) = 16
    assert arith.pwl(1, arith.FUNC_SIGMOID) == 16
    assert arith.pwl(3, arith.FUNC_SIGMOID) == 17
    assert arith.pwl(-1, arith.FUNC_TANH) == -1
    assert arith.pwl(16, arith.FUNC_SIGMOID) == 20
    assert arith.pwl(-33, arith.FUNC_TANH) == -24


# requantization
def test_requantize_rounding():
    assert arith.requantize(3, 1, 1, 8) == 2
    assert arith.requantize(-3, 1, 1, 8) == -1
    assert arith.requantize(5, 3, 0, 16) == 15
    assert arith.requantize(-1, 1, 31, 8) == 0
    assert arith.requantize(1, 1, 2, 8) == 0
    assert arith.requantize(3, 1, 2, 8) == 1


def test_requantize_saturation():
    assert arith.requantize(1 << 20, 1, 0, 8) == 127
    assert arith.requantize(-(1 << 20), 1, 0, 8) == -128
    assert arith.requantize(1 << 20, 1, 0, 16) == 32767
    assert arith.requantize((1 << 31) - 1, 32767, 0, 16) == 32767
    assert arith.requantize(-(1 << 31), -32768, 31, 16) == 32767


def test_wrap32():
    assert arith.wrap32((1 << 31)) == -(1 << 31)
    assert arith.wrap32(-(1 << 31) - 1) == (1 << 31) - 1


# gru combine
def test_gru_combine():
    # z = sigmoid(0) = 16, r = sigmoid(0) = 16, c = 10 + ((16*20+16)>>5) = 20, n = tanh(20) = 15
    assert arith.gru_combine(0, 0, 10, 20, 8) == ((32 - 16) * 15 + 16 * 8 + 16) >> 5
    # z = 31 keeps nearly all of the old state
    assert arith.gru_combine(127, 0, 0, 0, 100) == (1 * 0 + 31 * 100 + 16) >> 5
    # z = r = 1, c saturates at 127, n = 32
    assert arith.gru_combine(-128, -128, 127, 127, -128) == (31 * 32 - 128 + 16) >> 5


def test_gather():
    codebooks = np.zeros((6, 256, 32), dtype=np.int8)
    codebooks[0, 5, 0] = 100
    codebooks[1, 7, 0] = -3
    codebooks[2, 0, 1] = 127
    codebooks[3, 0, 2] = 1
    latent = arith.gather(codebooks, [5, 7, 0, 0, 0, 0], [256, 256, 512, 128, 0, 0], 8)
    assert latent[0] == 97
    assert latent[1] == 127
    assert latent[2] == 1


# lane order and packing
def test_lane_order():
    assert [arith.lane_output(lane, 64) for lane in (0, 1, 15, 16, 17, 63)] == [0, 4, 60, 1, 5, 63]
    for lanes in (24, 32, 64):
        assert sorted(arith.lane_output(lane, lanes) for lane in range(lanes)) == list(range(lanes))
        assert all(arith.output_lane(arith.lane_output(lane, lanes), lanes) == lane for lane in range(lanes))


def test_pack_pcm():
    assert arith.pack_pcm([1, -1, 0x1234, -32768]) == [0x8000_1234_FFFF_0001]


def test_weight_row_layout():
    device = Device()
    for i in range(32):
        device.write(REG_WEIGHT_STAGE + i, (2 * i) | (0x80 + 2 * i + 1) << 8)
    device.write(REG_WEIGHT_COMMIT, 5)
    assert device.weights[5, 0] == 0 and device.weights[5, 1] == -127 and device.weights[5, 62] == 62


# framing and scheduling
def test_framing_rules():
    device = Device()
    device.beat(64 << 48, 1)
    device.beat(3 << 48, 0)
    device.beat(3 << 48, 0)
    device.beat(3 << 48, 1)
    assert device.frame_errors == 2 and not device.pending
    device.beat(0xFF << 56 | 9 << 48 | 1, 1)
    device.beat(9 << 48 | 2, 1)
    assert device.overruns == 1 and device.pending[9][0] == 2
    device.call_open(9)
    assert not device.pending and device.overruns == 1


def test_round_robin():
    device = Device()
    for call in (40, 2, 17):
        device.beat(call << 48, 1)
    device.last_served = 17
    assert [device.take()[0] for _ in range(3)] == [40, 2, 17]


def test_protected_refused():
    device = Device()
    assert not device.write(REG_LAYERS, 3)
    device.write(REG_CONTROL, 1)
    assert device.write(REG_LAYERS, 4)
    assert device.read(REG_LAYERS) == 3 and device.refused


# networks and schedule
def test_reference_totals():
    net = network("reference")
    assert net.macs_per_frame() == 39174144
    assert net.rows() == 1536
    assert net.state_words() == 84
    assert sum(net.issue_cycles_per_step(i) * c.rate for i, c in enumerate(net.configs)) == 654464


def test_activations_alive():
    for name in ("small", "workload"):
        net = network(name)
        for row in statistics(net, calibration_packets(net.seed + 5)):
            assert row["saturated"] < 0.02 and row["zero_out"] < 0.1 and row["out_rms"] > 8, (name, row)


def test_state_carried_and_fresh():
    net = network("small")
    device = Device()
    for address, value in net.registers():
        device.write(address, value)
    for message in net.weight_messages():
        for address, value in message:
            device.write(address, value)
    device.codebooks[:] = net.codebooks
    device.write(REG_CONTROL, 1)
    outputs = []
    for _ in range(2):
        device.beat(5 << 48 | 0x010203040506, 1)
        outputs.append(device.decode_pending()[0][1])
    device.call_open(5)
    device.beat(5 << 48 | 0x010203040506, 1)
    outputs.append(device.decode_pending()[0][1])
    assert not np.array_equal(outputs[0], outputs[1])
    assert np.array_equal(outputs[0], outputs[2])


def test_window_minimum():
    net = network("workload")
    run = schedule.simulate(net, 2)
    assert schedule.window_minimum(schedule.mac_curve(run)) / 50 >= 48000
    assert schedule.window_minimum(schedule.word_curve(net, run)) / 50 >= 48000


def test_word_closure_ends_at_frame():
    net = network("reference")
    closure = schedule.word_closure(net)
    assert closure[-1] == net.macs_per_frame()
    assert all(a < b for a, b in zip(closure, closure[1:]))


def test_cases_up_to_date(tmp_path):
    cases = os.path.join(ROOT, "tests", "cases")
    written = make_cases.generate(str(tmp_path))
    assert written
    for name in written:
        assert os.path.exists(os.path.join(cases, name)), name
        assert filecmp.cmp(os.path.join(cases, name), os.path.join(tmp_path, name), shallow=False), name
    size = sum(os.path.getsize(os.path.join(cases, name)) for name in os.listdir(cases))
    assert size < 2 * 1024 * 1024


# reach of the cases
def captured(make):
    original = Device.__init__

    def init(self, *args, **kwargs):
        original(self, *args, **kwargs)
        self.captures = []

    Device.__init__ = init
    try:
        case = make()
    finally:
        Device.__init__ = original
    return case


def pwl_misses(case):
    """(function, chain, segment) that no decoded value of the case reaches."""
    hits = set()
    for capture in case.device.captures:
        for index, (kind, acc, q, y) in enumerate(capture):
            config = case.net.configs[index]
            if kind == "act" and config.func != arith.FUNC_NONE:
                values = np.asarray(q).reshape(-1, config.groups * case.net.lanes)
                for output in range(values.shape[1]):
                    for segment in set(((values[:, output] >> 5) + 4).tolist()):
                        hits.add((config.func, output % 4, segment))
            elif kind == "gru":
                gates = arith.requantize(acc, config.mult, config.shift, 8)
                for chain in (0, 1):
                    hits.update(("gate", chain, s) for s in ((gates[..., chain] >> 5) + 4).reshape(-1).tolist())
                reset = arith.pwl(gates[..., 1], arith.FUNC_SIGMOID)
                candidate = arith.saturate(gates[..., 2] + ((reset * gates[..., 3] + 16) >> 5), 8)
                hits.update(("candidate", 0, s) for s in ((candidate >> 5) + 4).reshape(-1).tolist())
    wanted = {(f, k, s) for f in (arith.FUNC_ELU, arith.FUNC_SIGMOID, arith.FUNC_TANH) for k in range(4) for s in range(8)}
    wanted |= {("gate", k, s) for k in (0, 1) for s in range(8)} | {("candidate", 0, s) for s in range(8)}
    return wanted - hits


def test_pwl_segments_reached():
    assert not pwl_misses(captured(make_cases.deep))
    assert (arith.FUNC_TANH, 3, 6) in pwl_misses(captured(make_cases.basic))


def weight_macro_misses(net):
    """Weight macros (pair, half) that no layer reads with at least two different rows."""
    rows = {}
    for config in net.configs:
        for row in range(config.wbase, config.wbase + config.groups * config.cols):
            for half in (0, 1):
                data = net.weights[row, 32 * half:32 * half + 32].tobytes()
                rows.setdefault((row >> 8, half), set()).add(data)
    return {(pair, half) for pair in range(8) for half in (0, 1) if len(rows.get((pair, half), ())) < 2}


def test_every_weight_macro_read():
    for name in ("deep", "tiny"):
        net = network(name)
        assert set(net.loaded_rows) >= {r for c in net.configs for r in range(c.wbase, c.wbase + c.groups * c.cols)}
    misses = weight_macro_misses(network("deep")) & weight_macro_misses(network("tiny"))
    assert not misses
    assert weight_macro_misses(network("small")) == {(p, h) for p in range(1, 8) for h in (0, 1)}


def reread_macros(net):
    """Activation macros holding a vector that is read more than once, by taps or as GRU state."""
    macros = set()
    for index, config in enumerate(net.configs[1:], start=1):
        if config.taps > 1:
            macros.add(config.a_base >> 8)
        if config.is_gru:
            macros.add(config.b_base >> 8)
    return macros


def test_every_activation_macro_reread():
    assert reread_macros(network("deep")) | reread_macros(network("small")) | reread_macros(network("workload")) == {0, 1, 2, 3}
    assert 3 not in reread_macros(network("small"))


def test_deep_network_shape():
    net = network("deep")
    assert len(net.configs) == 11 and net.configs[10].rate & 32
    padded = [c for c in net.configs[1:] if c.kind != KIND_GRU and c.taps == 1 and c.a_vec_words == 1]
    assert padded and padded[0].cols < net.lanes // 4
    # a step of w words leaves the 64-word FIFO one word short of full when w divides 65
    assert net.configs[-1].kind == KIND_PCM and 65 % (net.configs[-1].samples // 4) == 0
    assert any(c.kind == KIND_GRU for c in net.configs) and any(c.kind == KIND_ACT and c.taps > 1 for c in net.configs)


def commit_misses(case):
    """Stages for which no decoded packet uses an entry that a later commit of another stage at the same index
    follows, so that a commit into every stage's macros would show."""
    commits = [int(line.split()[2], 16) for line in case.lines
               if line.startswith("1 ") and int(line.split()[1], 16) == REG_CB_COMMIT]
    followed = set()
    for n, value in enumerate(commits):
        if any(later & 0xFF == value & 0xFF and later >> 8 != value >> 8 for later in commits[n + 1:]):
            followed.add((value >> 8, value & 0xFF))
    used = set()
    for line in case.lines:
        if line.startswith("3 "):
            tdata = int(line.split()[1], 16)
            used.update((s, (tdata >> (8 * s)) & 0xFF) for s in range(6))
    return {s for s in range(6) if not any((s, i) in followed for i in range(256) if (s, i) in used)}


def test_codebook_commits_interleaved():
    for make in (make_cases.deep, make_cases.fresh, make_cases.basic, make_cases.short):
        assert not commit_misses(make())
    old = make_cases.Case("old", network("small"), 101)
    old.configure()
    old.beat(3, old.packet())
    assert commit_misses(old)


def test_fresh_case_every_call():
    case = make_cases.fresh()
    decoded = [call for call, _ in case.expected]
    assert sorted(set(decoded)) == list(range(64)) and all(decoded.count(c) >= 2 for c in range(64))
    opened = {int(line.split()[2], 16) for line in case.lines
              if line.startswith("1 ") and int(line.split()[1], 16) == REG_CALL_OPEN}
    for call in range(64):
        for bit in range(6):
            assert (call in opened) != (call ^ (1 << bit) in opened) or call == 7 or call ^ (1 << bit) == 7
