import filecmp
import os
import sys

import numpy as np
import pytest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import arith, make_cases, schedule  # noqa: E402
from model.device import Device, REG_CONTROL, REG_LAYERS, REG_WEIGHT_COMMIT, REG_WEIGHT_STAGE  # noqa: E402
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
