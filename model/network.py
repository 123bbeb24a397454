import math
from dataclasses import dataclass, field

import numpy as np

from model import arith
from model.device import (
    ACTIVATION_WORDS, KIND_ACT, KIND_GRU, KIND_PCM, REG_CB_COMMIT, REG_CB_STAGE, REG_CONTEXT,
    REG_GATHER_SHIFT, REG_LATENT_ADDR, REG_LAYER, REG_LAYERS, REG_STAGE_SCALE, REG_WEIGHT_COMMIT,
    REG_WEIGHT_STAGE, STATE_WORDS, ContextRun, Decoder, LayerConfig,
)

LATENT_DIMS = 32
TARGET_ACT = 24
TARGET_GRU = 40
TARGET_PCM = 4096


@dataclass
class LayerSpec:
    name: str
    kind: int
    func: int = arith.FUNC_NONE
    taps: int = 1
    stride: int = 1
    width: int = 0
    out_base: int = 0
    out_len: int = 1
    wbase: int = None
    own_rows: bool = True
    mult: int = 1
    shift: int = 0


@dataclass
class Network:
    name: str
    lanes: int
    specs: list
    latent_addr: int
    gather_shift: int
    stage_scales: tuple
    seed: int
    bank: tuple = None
    targets: tuple = (TARGET_ACT, TARGET_GRU, TARGET_PCM)
    configs: list = field(default_factory=list)
    runs: list = field(default_factory=list)
    weights: np.ndarray = None
    codebooks: np.ndarray = None
    loaded_rows: list = field(default_factory=list)

    def build(self):
        self.configs = layout(self)
        self.runs = context_runs(self.configs, self.latent_addr)
        self.weights, self.loaded_rows = make_weights(self)
        self.codebooks = make_codebooks(self.seed)
        return self

    def cin(self, index):
        return LATENT_DIMS if index == 0 else self.configs[index].a_vec_words * 8

    def real_macs_per_step(self, index):
        config = self.configs[index]
        chain = self.lanes // 4
        if config.kind == KIND_ACT:
            return config.stride * config.out_vec_words * 8 * config.cols
        if config.kind == KIND_GRU:
            units = config.b_vec_words * 8
            return units * (2 * config.cols + self.cin(index) * config.taps + units)
        return config.samples * config.cols

    def issue_cycles_per_step(self, index, lanes=None):
        lanes = lanes or self.lanes
        config = self.configs[index]
        return self.groups_at(index, lanes) * max(config.cols, lanes // 4)

    def groups_at(self, index, lanes):
        config = self.configs[index]
        if config.kind == KIND_ACT:
            return -(-config.stride * config.out_vec_words * 8 // lanes)
        if config.kind == KIND_GRU:
            return -(-config.b_vec_words * 8 // (lanes // 4))
        return -(-config.samples // lanes)

    def macs_per_frame(self):
        return sum(self.real_macs_per_step(i) * c.rate for i, c in enumerate(self.configs))

    def rows(self):
        return sum(c.groups * c.cols for c in self.configs)

    def state_words(self):
        return sum(run.words for run in self.runs)

    def registers(self):
        """Register image as (address, value) pairs, in the order they are written."""
        image = [(REG_LAYERS, len(self.configs)), (REG_GATHER_SHIFT, self.gather_shift), (REG_LATENT_ADDR, self.latent_addr)]
        for stage, scale in enumerate(self.stage_scales):
            image.append((REG_STAGE_SCALE + stage, scale & 0xFFFF))
        for entry in range(16):
            if entry < len(self.runs):
                run = self.runs[entry]
                image.append((REG_CONTEXT + 2 * entry, run.address))
                image.append((REG_CONTEXT + 2 * entry + 1, run.words | (0x8000 if run.hidden else 0)))
            else:
                image.append((REG_CONTEXT + 2 * entry, 0))
                image.append((REG_CONTEXT + 2 * entry + 1, 0))
        for layer, config in enumerate(self.configs):
            for f, value in enumerate(config.to_fields()):
                image.append((REG_LAYER + 16 * layer + f, value))
        # the sequencer reads the PCM sample count of unused entries too, so the image clears them
        for layer in range(len(self.configs), 16):
            image.append((REG_LAYER + 16 * layer, 0))
        return image

    def weight_messages(self):
        """One list of (address, value) per loaded row: 32 staged words and the commit."""
        messages = []
        for row in self.loaded_rows:
            data = self.weights[row].astype(np.int64) & 0xFF
            message = [(REG_WEIGHT_STAGE + i, int(data[2 * i]) | int(data[2 * i + 1]) << 8) for i in range(32)]
            message.append((REG_WEIGHT_COMMIT, row))
            messages.append(message)
        return messages

    def codebook_messages(self, entries):
        messages = []
        for stage, index in entries:
            data = self.codebooks[stage, index].astype(np.int64) & 0xFF
            message = [(REG_CB_STAGE + i, int(data[2 * i]) | int(data[2 * i + 1]) << 8) for i in range(16)]
            message.append((REG_CB_COMMIT, stage << 8 | index))
            messages.append(message)
        return messages

    def register_dict(self):
        return dict(self.registers())


def layout(network):
    lanes = network.lanes
    chain = lanes // 4
    configs = []
    rate = 1
    cin = LATENT_DIMS
    a_base, a_vec_words, a_ring_words, a_len = network.latent_addr, 4, 4, 1
    next_row = 0
    for index, spec in enumerate(network.specs):
        if spec.kind == KIND_ACT:
            groups = spec.stride * spec.width // lanes
            assert groups * lanes == spec.stride * spec.width, spec.name
            out_vec_words = spec.width // 8
        elif spec.kind == KIND_GRU:
            groups = spec.width // chain
            assert groups * chain == spec.width, spec.name
            out_vec_words = spec.width // 8
        else:
            groups = 1
            out_vec_words = 1
        cols = spec.taps * cin + (spec.width if spec.kind == KIND_GRU else 0)
        wbase = next_row if spec.wbase is None else spec.wbase
        next_row = max(next_row, wbase + groups * cols)
        is_pcm = spec.kind == KIND_PCM
        config = LayerConfig(
            kind=spec.kind, func=spec.func, taps=spec.taps, stride=spec.stride if spec.kind == KIND_ACT else 1,
            groups=groups, rate=rate,
            a_base=a_base, a_vec_words=a_vec_words, a_ring_words=a_ring_words, a_len=a_len,
            b_base=spec.out_base if spec.kind == KIND_GRU else 0,
            b_vec_words=out_vec_words if spec.kind == KIND_GRU else 1,
            out_base=0 if is_pcm else spec.out_base,
            out_vec_words=out_vec_words,
            out_ring_words=0 if is_pcm else spec.out_len * out_vec_words,
            out_len=1 if is_pcm else spec.out_len,
            mult=spec.mult, shift=spec.shift, wbase=wbase,
            samples=spec.width if is_pcm else 1,
        )
        configs.append(config)
        if is_pcm:
            break
        rate = rate * config.stride
        cin = spec.width
        a_base, a_vec_words, a_ring_words, a_len = spec.out_base, out_vec_words, config.out_ring_words, spec.out_len
    check_layout(network, configs)
    return configs


def check_layout(network, configs):
    assert configs[-1].kind == KIND_PCM and configs[-1].rate * configs[-1].samples == 640
    regions = [(network.latent_addr, 4, "latent")]
    for index, config in enumerate(configs):
        assert config.rate <= 1023 and config.groups <= 16 and config.taps <= 8
        assert config.wbase + config.groups * config.cols <= 2048
        if config.kind == KIND_PCM:
            continue
        consumer = configs[index + 1]
        length = config.out_len
        assert length & (length - 1) == 0 and consumer.rate % length == 0, "ring length of layer %d" % index
        assert length >= config.stride + consumer.taps - 1, "ring of layer %d too short" % index
        assert config.out_ring_words <= 1023
        regions.append((config.out_base, config.out_ring_words, "layer %d" % index))
    regions.sort()
    for (start, words, name), (next_start, _, next_name) in zip(regions, regions[1:]):
        assert start + words <= next_start, "%s overlaps %s" % (name, next_name)
    assert regions[-1][0] + regions[-1][1] <= ACTIVATION_WORDS


def context_runs(configs, latent_addr):
    """Left context of every conv input ring, then the GRU hidden vector, as runs of activation words."""
    runs = []
    for index, config in enumerate(configs):
        if index == 0:
            continue
        base, vec_words, length = config.a_base, config.a_vec_words, config.a_len
        history = config.taps - 1
        producer = configs[index - 1]
        hidden_slot = producer.kind == KIND_GRU
        plain = history - 1 if hidden_slot and history > 0 else history
        if plain > 0:
            runs.append(ContextRun(base + (length - history) * vec_words, plain * vec_words, False))
        if hidden_slot:
            runs.append(ContextRun(base + (length - 1) * vec_words, vec_words, True))
    assert sum(run.words for run in runs) <= STATE_WORDS and len(runs) <= 16
    return runs


def make_weights(network):
    lanes = network.lanes
    chain = lanes // 4
    rng = np.random.default_rng(network.seed)
    weights = np.zeros((2048, 64), dtype=np.int8)
    loaded = set()

    def random_rows(count):
        return np.clip(np.rint(rng.normal(0, 24, size=(count, 64))), -127, 127).astype(np.int8)

    if network.bank is not None:
        first, count = network.bank
        weights[first:first + count] = random_rows(count)
        loaded.update(range(first, first + count))
    for index, (spec, config) in enumerate(zip(network.specs, network.configs)):
        if not spec.own_rows:
            continue
        cols = config.cols
        rows = random_rows(config.groups * cols)
        cin_cols = cols - (config.b_vec_words * 8 if config.is_gru else 0)
        for group in range(config.groups):
            for c in range(cols):
                row = rows[group * cols + c].copy()
                for lane in range(64):
                    if lane >= lanes:
                        row[lane] = 0
                        continue
                    output = arith.lane_output(lane, lanes)
                    gate = output % 4
                    if config.kind == KIND_GRU and ((gate == 2 and c >= cin_cols) or (gate == 3 and c < cin_cols)):
                        row[lane] = 0
                    if config.kind == KIND_PCM and (group > 0 or output >= config.samples):
                        row[lane] = 0
                weights[config.wbase + group * cols + c] = row
        loaded.update(range(config.wbase, config.wbase + config.groups * cols))
    return weights, sorted(loaded)


def make_codebooks(seed):
    rng = np.random.default_rng(seed + 1)
    return rng.integers(-40, 41, size=(6, 256, 32)).astype(np.int8)


def calibrate(network, packets):
    """Sets every layer's mult and shift from the spread of its accumulators over a few frames."""
    decoder = Decoder(network.lanes)
    for index in range(len(network.configs)):
        passes = 2 if network.configs[index].is_gru else 1
        for _ in range(passes):
            captures = run_frames(network, decoder, packets)
            sums = 0
            count = 0
            for capture in captures:
                acc = capture[index][1]
                sums += int(np.sum(acc.astype(np.int64) ** 2))
                count += acc.size
            spread = max(1, math.isqrt(sums // count))
            target = network.targets[network.configs[index].kind]
            mult, shift = scale_for(target, spread)
            network.configs[index].mult = mult
            network.configs[index].shift = shift
    return network


def scale_for(target, spread):
    """mult / 2**shift closest to target / spread with mult in 8192..32767."""
    shift = 0
    while shift < 31 and (target << (shift + 1)) // spread < 32768:
        shift += 1
    mult = ((target << shift) + spread // 2) // spread
    return min(mult, 32767), shift


def run_frames(network, decoder, packets):
    regs = network.register_dict()
    activation = np.zeros((ACTIVATION_WORDS, 8), dtype=np.int8)
    image = np.zeros((STATE_WORDS, 8), dtype=np.int8)
    captures = []
    for indices in packets:
        capture = []
        _, image = decoder.decode(regs, network.weights, network.codebooks, activation, image, indices, capture)
        captures.append(capture)
    return captures


def calibration_packets(seed, count=3):
    rng = np.random.default_rng(seed + 2)
    return [list(rng.integers(0, 256, size=6)) for _ in range(count)]


def statistics(network, packets):
    """Per layer: rms of the requantized value, saturated and zero fractions."""
    captures = run_frames(network, Decoder(network.lanes), packets)
    table = []
    for index, config in enumerate(network.configs):
        qs = []
        ys = []
        for capture in captures:
            kind, acc, q, y = capture[index]
            if kind == "gru":
                q = arith.requantize(acc, config.mult, config.shift, 8)
            qs.append(q.reshape(-1))
            ys.append(np.asarray(y).reshape(-1))
        q = np.concatenate(qs)
        y = np.concatenate(ys)
        limit = 32767 if config.kind == KIND_PCM else 127
        table.append({
            "layer": index,
            "q_rms": float(np.sqrt(np.mean(q.astype(np.float64) ** 2))),
            "saturated": float(np.mean(np.abs(q) >= limit)),
            "zero_out": float(np.mean(y == 0)),
            "out_rms": float(np.sqrt(np.mean(y.astype(np.float64) ** 2))),
        })
    return table


def act(name, func, taps, stride, width, out_base, out_len, wbase=None, own_rows=True):
    return LayerSpec(name, KIND_ACT, func, taps, stride, width, out_base, out_len, wbase, own_rows)


def gru(name, width, out_base, out_len, wbase=None):
    return LayerSpec(name, KIND_GRU, arith.FUNC_NONE, 1, 1, width, out_base, out_len, wbase, True)


def pcm(name, taps, samples, wbase=None, own_rows=True):
    return LayerSpec(name, KIND_PCM, arith.FUNC_NONE, taps, 1, samples, 0, 1, wbase, own_rows)


ELU = arith.FUNC_ELU
SIGMOID = arith.FUNC_SIGMOID
TANH = arith.FUNC_TANH
NONE = arith.FUNC_NONE

STAGE_SCALES = (256, 160, 112, 80, 56, 40)


def reference_specs(aliased=False):
    # activation map: macro m holds words 256m..256m+255, so each layer reads one macro and writes another
    # aliased, every layer reads the 192 rows that the GRU and one bank hold, which keeps the ring load short,
    # and every 32-row group of a layer spans both halves of a GRU group, so that no output has only zero weights
    w = (lambda base: base) if aliased else (lambda base: None)
    own = not aliased
    return [
        act("tconv0", ELU, 1, 8, 32, out_base=256, out_len=8, wbase=w(48), own_rows=own),
        act("tconv1", ELU, 1, 8, 32, out_base=64, out_len=16, wbase=w(16), own_rows=own),
        gru("gru2", 32, out_base=288, out_len=8, wbase=w(0)),
        act("tconv3", ELU, 1, 10, 32, out_base=128, out_len=32, wbase=w(24), own_rows=own),
        act("conv4", ELU, 5, 1, 64, out_base=320, out_len=8, wbase=w(16), own_rows=own),
        act("conv5", ELU, 3, 1, 64, out_base=512, out_len=8, wbase=w(0), own_rows=own),
        act("conv6", ELU, 3, 1, 64, out_base=384, out_len=8, wbase=w(0), own_rows=own),
        act("conv7", ELU, 3, 1, 64, out_base=576, out_len=8, wbase=w(0), own_rows=own),
        act("conv8", ELU, 3, 1, 64, out_base=768, out_len=8, wbase=w(0), own_rows=own),
        pcm("pcm9", 1, 1, wbase=w(128), own_rows=own),
    ]


def small_specs():
    # layers after the GRU reuse rows 0..63, with different bases so that a wrong base shows
    return [
        act("tconv0", ELU, 1, 4, 16, out_base=8, out_len=4, wbase=0),
        gru("gru1", 16, out_base=256, out_len=4, wbase=32),
        act("conv2", SIGMOID, 3, 4, 16, out_base=512, out_len=8, wbase=16, own_rows=False),
        act("conv3", TANH, 2, 1, 64, out_base=768, out_len=2, wbase=8, own_rows=False),
        act("conv4", NONE, 1, 1, 64, out_base=288, out_len=2, wbase=0, own_rows=False),
        pcm("pcm5", 1, 40, wbase=0, own_rows=False),
    ]


def tiny_specs():
    # a short frame with context carried in the PCM layer's input ring, on one block of rows that straddles
    # the boundary of weight pairs 6 and 7
    return [
        act("tconv0", ELU, 1, 2, 32, out_base=520, out_len=2, wbase=1776),
        act("tconv1", SIGMOID, 1, 8, 8, out_base=776, out_len=16, wbase=1776, own_rows=False),
        pcm("pcm2", 2, 40, wbase=1784, own_rows=False),
    ]


def deep_specs():
    # eleven layers, the last at rate 32, so that the step counter of layer 10 passes 32; the rows at 240, 752
    # and 1276 straddle the pair boundaries 256, 768 and 1280, so that every weight macro is read; the PCM
    # layer has 8 input channels, so that its groups are padded, and 5 words a step, so that the FIFO can
    # fill to exactly one word short of full
    functions = (ELU, SIGMOID, TANH, NONE, TANH, ELU, SIGMOID)
    bases = (256, 512, 800, 16, 272, 528)
    specs = [act("layer0", ELU, 1, 1, 64, out_base=0, out_len=1, wbase=240, own_rows=False)]
    for index in range(1, 7):
        specs.append(act("layer%d" % index, functions[index], 1, 1, 64, out_base=bases[index - 1], out_len=1,
                         wbase=240, own_rows=index == 1))
    specs += [
        act("layer7", TANH, 1, 4, 16, out_base=48, out_len=4, wbase=240, own_rows=False),
        gru("layer8", 16, out_base=768, out_len=4, wbase=752),
        act("layer9", SIGMOID, 2, 8, 8, out_base=304, out_len=8, wbase=240, own_rows=False),
        pcm("layer10", 1, 20, wbase=1276),
    ]
    return specs


_cache = {}


def network(name):
    if name in _cache:
        return _cache[name]
    if name == "reference":
        net = Network("reference", 64, reference_specs(), 0, 8, STAGE_SCALES, seed=11)
    elif name == "workload":
        net = Network("workload", 64, reference_specs(aliased=True), 0, 8, STAGE_SCALES, seed=23, bank=(128, 64))
    elif name == "small":
        net = Network("small", 64, small_specs(), 0, 8, STAGE_SCALES, seed=37)
    elif name == "tiny":
        net = Network("tiny", 64, tiny_specs(), 1000, 8, STAGE_SCALES, seed=41, targets=(64, 64, TARGET_PCM))
    elif name == "deep":
        net = Network("deep", 64, deep_specs(), 1016, 8, STAGE_SCALES, seed=43, targets=(64, 64, TARGET_PCM))
    else:
        raise KeyError(name)
    net.build()
    calibrate(net, calibration_packets(net.seed))
    _cache[name] = net
    return net
