from dataclasses import dataclass, field

import numpy as np

from model.device import KIND_GRU, KIND_PCM

PIPELINE_CYCLES = 30
TAKE_CYCLES = 4
GATHER_CYCLES = 8
STATE_LATENCY = 6
PCM_FIFO_WORDS = 64
PCM_PERIOD = 1450.0 / 500.0
PCM_SYNC_CYCLES = 3 * PCM_PERIOD + 2
WINDOW = 50000


@dataclass
class Schedule:
    steps: list = field(default_factory=list)
    words: list = field(default_factory=list)
    frames: list = field(default_factory=list)
    end: int = 0


def word_closure(network):
    """Cumulative real MACs of the work that each of a frame's 160 PCM words depends on."""
    configs = network.configs
    per_step = [network.real_macs_per_step(i) for i in range(len(configs))]
    samples = configs[-1].samples
    totals = []
    for word in range(160):
        need = [0] * len(configs)
        need[-1] = (4 * word + 3) // samples + 1
        for index in range(len(configs) - 2, -1, -1):
            stride = configs[index].stride if configs[index].kind != KIND_GRU else 1
            need[index] = min(configs[index].rate, -(-need[index + 1] // stride))
        totals.append(sum(n * m for n, m in zip(need, per_step)))
    return totals


def simulate(network, frames, lanes=None, pipeline=PIPELINE_CYCLES):
    """Issue schedule of back-to-back frames under the readiness rules; not cycle-exact with the RTL."""
    lanes = lanes or network.lanes
    configs = network.configs
    count = len(configs)
    cycles = [network.issue_cycles_per_step(i, lanes) for i in range(count)]
    macs = [network.real_macs_per_step(i) for i in range(count)]
    state_words = network.state_words()
    schedule = Schedule()
    t = 0
    pcm_written = 0
    pcm_read_times = []
    port_free = 0.0
    for frame in range(frames):
        frame_start = t
        t += TAKE_CYCLES + GATHER_CYCLES + state_words + STATE_LATENCY
        issued = [0] * count
        done_times = [[] for _ in range(count)]
        pending_samples = 0
        while any(issued[i] < configs[i].rate for i in range(count)):
            completed = [sum(1 for d in done_times[i] if d <= t) for i in range(count)]
            chosen = None
            for index in range(count - 1, -1, -1):
                config = configs[index]
                if issued[index] >= config.rate:
                    continue
                if index > 0:
                    producer = configs[index - 1]
                    stride = producer.stride if producer.kind != KIND_GRU else 1
                    if completed[index - 1] * stride < issued[index] + 1:
                        continue
                if config.kind == KIND_GRU and completed[index] < issued[index]:
                    continue
                if config.kind != KIND_PCM:
                    consumer = configs[index + 1]
                    stride = config.stride if config.kind != KIND_GRU else 1
                    if issued[index] * stride + stride > config.out_len + issued[index + 1] - consumer.taps + 1:
                        continue
                else:
                    in_flight = pcm_written - sum(1 for r in pcm_read_times if r <= t - PCM_SYNC_CYCLES)
                    if in_flight + -(-config.samples // 4) + 1 > PCM_FIFO_WORDS:
                        continue
                chosen = index
                break
            if chosen is None:
                future = [d for times in done_times for d in times if d > t]
                future += [r + PCM_SYNC_CYCLES for r in pcm_read_times if r + PCM_SYNC_CYCLES > t]
                if not future:
                    raise RuntimeError("schedule deadlock at cycle %d" % t)
                t = int(np.ceil(min(future)))
                continue
            length = cycles[chosen]
            done = t + length + pipeline
            schedule.steps.append((t, length, macs[chosen], chosen, frame))
            done_times[chosen].append(done)
            issued[chosen] += 1
            if configs[chosen].kind == KIND_PCM:
                pending_samples += configs[chosen].samples
                while pending_samples >= 4:
                    pending_samples -= 4
                    pcm_written += 1
                    port = max(done + PCM_SYNC_CYCLES, port_free + PCM_PERIOD)
                    port_free = port
                    pcm_read_times.append(port)
                    schedule.words.append((port, frame))
            t += length
        t = max(max(times) for times in done_times if times)
        t += state_words + STATE_LATENCY
        schedule.frames.append((frame_start, t))
    schedule.end = t
    return schedule


def mac_curve(schedule):
    """Cumulative real MACs at every cycle, with a step's MACs spread over its issue cycles."""
    delta = np.zeros(schedule.end + 2, dtype=np.float64)
    for start, length, macs, _, _ in schedule.steps:
        delta[start] += macs / length
        delta[start + length] -= macs / length
    return np.concatenate([[0.0], np.cumsum(np.cumsum(delta))])


def window_minimum(curve, window=WINDOW):
    if len(curve) <= window:
        raise ValueError("run shorter than one window")
    return float(np.min(curve[window:] - curve[:-window]))


def word_curve(network, schedule):
    """Cumulative MACs as seen at the PCM port: the closure of the last word out by each cycle."""
    closure = word_closure(network)
    frame_macs = network.macs_per_frame()
    times = np.array([w[0] for w in schedule.words])
    values = np.array([frame * frame_macs + closure[i % 160] for i, (_, frame) in enumerate(schedule.words)], dtype=np.float64)
    end = int(np.ceil(times[-1])) + 1
    cycles = np.arange(end + 1)
    position = np.searchsorted(times, cycles, side="right")
    return np.concatenate([[0.0], values])[position]
