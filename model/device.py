from dataclasses import dataclass

import numpy as np

from model import arith

KIND_ACT = 0
KIND_GRU = 1
KIND_PCM = 2

REG_ID = 0x0000
REG_CONTROL = 0x0001
REG_STATUS = 0x0002
REG_FRAME_ERRORS = 0x0003
REG_OVERRUNS = 0x0004
REG_FRAMES_DONE = 0x0005
REG_CALL_OPEN = 0x0006
REG_LAYERS = 0x0007
REG_GATHER_SHIFT = 0x0008
REG_LATENT_ADDR = 0x0009
REG_STAGE_SCALE = 0x0010
REG_CONTEXT = 0x0020
REG_LAYER = 0x0100
REG_WEIGHT_STAGE = 0x0200
REG_WEIGHT_COMMIT = 0x0220
REG_CB_STAGE = 0x0240
REG_CB_COMMIT = 0x0250

ID_VALUE = 0x4E43
CALLS = 64
STATE_WORDS = 128
ACTIVATION_WORDS = 1024
WEIGHT_ROWS = 2048
ROW_BYTES = 64
PCM_SAMPLES = 640

LAYER_FIELD_MASKS = (0xFF7F, 0x03FF, 0xF3FF, 0x3FFF, 0xF3FF, 0xF3FF, 0x3FFF, 0xFFFF, 0x001F, 0x07FF, 0x007F)


def protected_mask(address):
    if address in (REG_LAYERS, REG_GATHER_SHIFT, REG_LATENT_ADDR):
        return {REG_LAYERS: 0x1F, REG_GATHER_SHIFT: 0xF, REG_LATENT_ADDR: 0x3FF}[address]
    if REG_STAGE_SCALE <= address < REG_STAGE_SCALE + 6:
        return 0xFFFF
    if REG_CONTEXT <= address < REG_CONTEXT + 32:
        return 0x03FF if (address - REG_CONTEXT) % 2 == 0 else 0x80FF
    if REG_LAYER <= address < REG_LAYER + 256:
        field = (address - REG_LAYER) % 16
        return LAYER_FIELD_MASKS[field] if field < len(LAYER_FIELD_MASKS) else 0
    if REG_WEIGHT_STAGE <= address < REG_WEIGHT_STAGE + 32:
        return 0xFFFF
    if REG_CB_STAGE <= address < REG_CB_STAGE + 16:
        return 0xFFFF
    return None


@dataclass
class LayerConfig:
    kind: int
    func: int
    taps: int
    stride: int
    groups: int
    rate: int
    a_base: int
    a_vec_words: int
    a_ring_words: int
    a_len: int
    b_base: int
    b_vec_words: int
    out_base: int
    out_vec_words: int
    out_ring_words: int
    out_len: int
    mult: int
    shift: int
    wbase: int
    samples: int

    @classmethod
    def from_fields(cls, f):
        return cls(
            kind=f[0] & 3,
            func=(f[0] >> 2) & 3,
            taps=((f[0] >> 4) & 7) + 1,
            stride=((f[0] >> 8) & 15) + 1,
            groups=((f[0] >> 12) & 15) + 1,
            rate=f[1] & 0x3FF,
            a_base=f[2] & 0x3FF,
            a_vec_words=((f[2] >> 12) & 15) + 1,
            a_ring_words=f[3] & 0x3FF,
            a_len=1 << ((f[3] >> 10) & 15),
            b_base=f[4] & 0x3FF,
            b_vec_words=((f[4] >> 12) & 15) + 1,
            out_base=f[5] & 0x3FF,
            out_vec_words=((f[5] >> 12) & 15) + 1,
            out_ring_words=f[6] & 0x3FF,
            out_len=1 << ((f[6] >> 10) & 15),
            mult=arith.signed(f[7], 16),
            shift=f[8] & 0x1F,
            wbase=f[9] & 0x7FF,
            samples=(f[10] & 0x7F) + 1,
        )

    def to_fields(self):
        return [
            self.kind | self.func << 2 | (self.taps - 1) << 4 | (self.stride - 1) << 8 | (self.groups - 1) << 12,
            self.rate,
            self.a_base | (self.a_vec_words - 1) << 12,
            self.a_ring_words | (self.a_len.bit_length() - 1) << 10,
            self.b_base | (self.b_vec_words - 1) << 12,
            self.out_base | (self.out_vec_words - 1) << 12,
            self.out_ring_words | (self.out_len.bit_length() - 1) << 10,
            self.mult & 0xFFFF,
            self.shift,
            self.wbase,
            self.samples - 1,
        ]

    @property
    def is_gru(self):
        return self.kind == KIND_GRU

    @property
    def cols(self):
        return self.taps * self.a_vec_words * 8 + (self.b_vec_words * 8 if self.is_gru else 0)


@dataclass
class ContextRun:
    address: int
    words: int
    hidden: bool


def effective_matrix(weights, config, lanes):
    cols = config.cols
    matrix = np.zeros((config.groups * lanes, cols), dtype=np.int64)
    order = [arith.lane_output(lane, lanes) for lane in range(lanes)]
    for group in range(config.groups):
        rows = weights[config.wbase + group * cols: config.wbase + (group + 1) * cols, :lanes].astype(np.int64)
        matrix[group * lanes + np.array(order), :] = rows.T
    return matrix


def ring_read(memory, base, vec_words, length, time):
    slot = time % length
    start = base + slot * vec_words
    return memory[start:start + vec_words].reshape(-1).copy()


class Decoder:
    """Functional decode of one frame from the register image, memories and one call's state."""

    def __init__(self, lanes=64):
        self.lanes = lanes

    def layers(self, regs):
        count = regs.get(REG_LAYERS, 0) & 0x1F
        configs = []
        for layer in range(count):
            fields = [regs.get(REG_LAYER + 16 * layer + f, 0) for f in range(11)]
            configs.append(LayerConfig.from_fields(fields))
        return configs

    def contexts(self, regs):
        runs = []
        for entry in range(16):
            address = regs.get(REG_CONTEXT + 2 * entry, 0) & 0x3FF
            words = regs.get(REG_CONTEXT + 2 * entry + 1, 0)
            if words & 0xFF:
                runs.append(ContextRun(address, words & 0xFF, bool(words & 0x8000)))
        return runs

    def decode(self, regs, weights, codebooks, activation, image, indices, capture=None):
        lanes = self.lanes
        scales = [arith.signed(regs.get(REG_STAGE_SCALE + s, 0), 16) for s in range(6)]
        gather_shift = regs.get(REG_GATHER_SHIFT, 0) & 0xF
        latent_addr = regs.get(REG_LATENT_ADDR, 0) & 0x3FF
        configs = self.layers(regs)
        runs = self.contexts(regs)

        # gather
        latent = arith.gather(codebooks, indices, scales, gather_shift)
        activation[latent_addr:latent_addr + 4] = latent.astype(np.int8).reshape(4, 8)

        # state load
        offset = 0
        for run in runs:
            for w in range(run.words):
                activation[(run.address + w) % ACTIVATION_WORDS] = image[offset + w]
            offset += run.words

        # every context is read before any ring is written, which the room rule guarantees in hardware
        previous = None
        outputs = []
        contexts = []
        for index, config in enumerate(configs):
            if index == 0:
                base, vec_words, length = latent_addr, 4, 1
            else:
                base, vec_words, length = config.a_base, config.a_vec_words, config.a_len
            history = [ring_read(activation, base, vec_words, length, -t) for t in range(config.taps - 1, 0, -1)]
            hidden = None
            if config.is_gru:
                hidden = ring_read(activation, config.b_base, config.b_vec_words, config.out_len, -1)
            contexts.append((history, hidden))

        pcm = None
        for index, config in enumerate(configs):
            history, hidden = contexts[index]
            cin = (4 if index == 0 else config.a_vec_words) * 8
            if index == 0:
                current = latent.reshape(1, 32)
            else:
                current = previous
            sequence = np.concatenate([np.array(history, dtype=np.int64).reshape(-1, cin), current.astype(np.int64)], axis=0)
            k = config.taps
            steps = config.rate
            if len(sequence) - (k - 1) < steps:
                raise ValueError("layer %d needs %d input vectors, producer gives %d" % (index, steps, len(sequence) - k + 1))
            columns = np.concatenate([sequence[t:t + steps] for t in range(k)], axis=1)
            matrix = effective_matrix(weights, config, lanes)

            if config.kind == KIND_ACT:
                acc = arith.wrap32(columns @ matrix.T)
                q = arith.requantize(acc, config.mult, config.shift, 8)
                y = arith.pwl(q, config.func)
                cout = config.out_vec_words * 8
                if config.groups * lanes != config.stride * cout:
                    raise ValueError("layer %d: groups*LANES differs from stride*Cout" % index)
                out = y.reshape(steps * config.stride, cout)
                if capture is not None:
                    capture.append(("act", acc, q, y))
            elif config.kind == KIND_GRU:
                units = config.b_vec_words * 8
                chain = lanes // 4
                if units != config.groups * chain:
                    raise ValueError("layer %d: H differs from groups*LANES/4" % index)
                h = hidden.astype(np.int64)
                out = np.zeros((steps, units), dtype=np.int64)
                accs = []
                for n in range(steps):
                    x = np.concatenate([columns[n], h])
                    acc = arith.wrap32(matrix @ x).reshape(config.groups, chain, 4)
                    q = arith.requantize(acc, config.mult, config.shift, 8)
                    h = arith.gru_combine(q[:, :, 0], q[:, :, 1], q[:, :, 2], q[:, :, 3], h.reshape(config.groups, chain)).reshape(-1)
                    out[n] = h
                    accs.append(acc)
                if capture is not None:
                    capture.append(("gru", np.array(accs), None, out))
            else:
                acc = arith.wrap32(columns @ matrix[:config.samples].T)
                samples = arith.requantize(acc, config.mult, config.shift, 16)
                pcm = samples.reshape(-1)
                out = None
                if capture is not None:
                    capture.append(("pcm", acc, samples, samples))
            outputs.append(out)
            previous = out

        # final ring contents
        for index, config in enumerate(configs):
            out = outputs[index]
            if out is None:
                continue
            vec_words = config.out_vec_words
            count = len(out)
            for v in range(max(0, count - config.out_len), count):
                start = config.out_base + (v % config.out_len) * vec_words
                activation[start:start + vec_words] = out[v].astype(np.int8).reshape(vec_words, 8)

        # state store
        stored = np.zeros_like(image)
        offset = 0
        for run in runs:
            for w in range(run.words):
                stored[offset + w] = activation[(run.address + w) % ACTIVATION_WORDS]
            offset += run.words
        if pcm is None or len(pcm) != PCM_SAMPLES:
            raise ValueError("network gives %s samples a frame" % (None if pcm is None else len(pcm)))
        return pcm, stored


class Device:
    """Register, frame intake and call level model; decoding happens whenever RUN is set and a packet waits."""

    def __init__(self, lanes=64):
        self.lanes = lanes
        self.decoder = Decoder(lanes)
        self.regs = {}
        self.weights = np.zeros((WEIGHT_ROWS, ROW_BYTES), dtype=np.int8)
        self.codebooks = np.zeros((6, 256, 32), dtype=np.int8)
        self.activation = np.zeros((ACTIVATION_WORDS, 8), dtype=np.int8)
        self.state = np.zeros((CALLS, STATE_WORDS, 8), dtype=np.int8)
        self.fresh = [True] * CALLS
        self.pending = {}
        self.last_served = CALLS - 1
        self.dropping = False
        self.frame_errors = 0
        self.overruns = 0
        self.frames_done = 0
        self.run = False
        self.refused = False
        self.weight_stage = [0] * 32
        self.cb_stage = [0] * 16
        self.captures = None

    # ring registers
    def write(self, address, data):
        """Returns True when the write is refused."""
        data &= 0xFFFF
        if address == REG_CONTROL:
            self.run = bool(data & 1)
            self.regs[REG_CONTROL] = data & 1
            return False
        if address == REG_STATUS:
            if data & 4:
                self.refused = False
            return False
        if address == REG_FRAME_ERRORS:
            self.frame_errors = 0
            return False
        if address == REG_OVERRUNS:
            self.overruns = 0
            return False
        if address == REG_FRAMES_DONE:
            self.frames_done = 0
            return False
        if address == REG_CALL_OPEN:
            self.call_open(data & 0x3F)
            return False
        commit = address in (REG_WEIGHT_COMMIT, REG_CB_COMMIT)
        mask = protected_mask(address)
        if mask is None and not commit:
            return False
        if self.run:
            self.refused = True
            return True
        if address == REG_WEIGHT_COMMIT:
            row = data & 0x7FF
            for i, word in enumerate(self.weight_stage):
                self.weights[row, 2 * i] = arith.signed(word & 0xFF, 8)
                self.weights[row, 2 * i + 1] = arith.signed(word >> 8, 8)
            return False
        if address == REG_CB_COMMIT:
            stage = (data >> 8) & 7
            index = data & 0xFF
            if stage < 6:
                for i, word in enumerate(self.cb_stage):
                    self.codebooks[stage, index, 2 * i] = arith.signed(word & 0xFF, 8)
                    self.codebooks[stage, index, 2 * i + 1] = arith.signed(word >> 8, 8)
            return False
        if REG_WEIGHT_STAGE <= address < REG_WEIGHT_STAGE + 32:
            self.weight_stage[address - REG_WEIGHT_STAGE] = data
        if REG_CB_STAGE <= address < REG_CB_STAGE + 16:
            self.cb_stage[address - REG_CB_STAGE] = data
        self.regs[address] = data & mask
        return False

    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address == REG_STATUS:
            return int(self.run) | (int(self.refused) << 2)
        if address == REG_FRAME_ERRORS:
            return self.frame_errors & 0xFFFF
        if address == REG_OVERRUNS:
            return self.overruns & 0xFFFF
        if address == REG_FRAMES_DONE:
            return self.frames_done & 0xFFFF
        if address == REG_CONTROL:
            return int(self.run)
        if protected_mask(address) is None:
            return 0
        return self.regs.get(address, 0)

    # frame intake
    def beat(self, tdata, tlast):
        if self.dropping or not tlast:
            self.dropping = not tlast
            if tlast:
                self.frame_errors += 1
            return
        call = (tdata >> 48) & 0xFF
        if call >= CALLS:
            self.frame_errors += 1
            return
        if call in self.pending:
            self.overruns += 1
        self.pending[call] = [(tdata >> (8 * s)) & 0xFF for s in range(6)]

    def call_open(self, call):
        self.fresh[call] = True
        self.pending.pop(call, None)

    def take(self):
        if not self.pending:
            return None
        above = sorted(c for c in self.pending if c > self.last_served)
        call = above[0] if above else min(self.pending)
        self.last_served = call
        return call, self.pending.pop(call)

    def decode_pending(self):
        """Decodes every pending packet in round-robin order; returns [(call, samples)]."""
        packets = []
        while self.run:
            taken = self.take()
            if taken is None:
                break
            call, indices = taken
            image = np.zeros((STATE_WORDS, 8), dtype=np.int8) if self.fresh[call] else self.state[call]
            self.fresh[call] = False
            capture = [] if self.captures is not None else None
            samples, stored = self.decoder.decode(self.regs, self.weights, self.codebooks, self.activation, image, indices,
                                                  capture)
            if capture is not None:
                self.captures.append(capture)
            self.state[call] = stored
            self.frames_done += 1
            packets.append((call, samples))
        return packets
