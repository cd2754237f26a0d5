import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent


def read_lanes(package=ROOT / "rtl" / "mac_pkg.sv"):
    text = Path(package).read_text()
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)", text)
    if not match:
        raise ValueError(f"no LANES in {package}")
    return int(match.group(1))


LANES = read_lanes()
TILES = 8
DEPTH = 256
FIFO_DEPTH = 4

ACC_BITS = 80
ACC_MAX = (1 << (ACC_BITS - 1)) - 1
ACC_MIN = -(1 << (ACC_BITS - 1))
INT32_MAX = (1 << 31) - 1
INT32_MIN = -(1 << 31)

FP16_NAN = 0x7E00
FP16_MAX = 0x7BFF
FP16_MIN_NORMAL = 1 << 26             # 2^-14 in accumulator units
FP16_MAX_VALUE = 65504 << 40

INT16 = 0
FP16 = 1

# FLAGS bits
NAN_INPUT = 1 << 0
ACC_SATURATED = 1 << 1
RESULT_SATURATED = 1 << 2
ACT_BURST_LONG = 1 << 3
WGT_BURST_LONG = 1 << 4
PASS_LONG = 1 << 5
PASS_DONE = 1 << 6

# STATUS bits
ENGINE_RESET = 1 << 0
BUSY = 1 << 1
QUEUE_SHIFT = 2
ACT_LOADED_SHIFT = 4
WGT_LOADED_SHIFT = 6
WAIT_ACT = 1 << 8
WAIT_WGT = 1 << 9
HEAD_ACT_BANK = 1 << 10
HEAD_WGT_BANK = 1 << 11

BEAT_DELAY = 16                       # last read address to beat 0


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unsigned(value, bits):
    return value & ((1 << bits) - 1)


# ARITHMETIC

def fp16_addend(a, b):
    """Product of two FP16 operands in accumulator units (2^-40), and its NaN flag."""
    exp_a, exp_b = (a >> 10) & 0x1F, (b >> 10) & 0x1F
    if exp_a == 31 or exp_b == 31:
        return 0, True
    if exp_a == 0 or exp_b == 0:
        return 0, False
    product = (0x400 | (a & 0x3FF)) * (0x400 | (b & 0x3FF))
    shift = exp_a + exp_b - 10
    magnitude = product << shift if shift >= 0 else product >> -shift
    negative = ((a ^ b) >> 15) & 1
    return (-magnitude if negative else magnitude), False


def int16_addend(a, b):
    return signed(a, 16) * signed(b, 16)


def addend(mode, a, b):
    if mode == FP16:
        return fp16_addend(a, b)
    return int16_addend(a, b), False


def accumulate(acc, value):
    total = acc + value
    if total > ACC_MAX:
        return ACC_MAX, True
    if total < ACC_MIN:
        return ACC_MIN, True
    return total, False


def drain_fp16(acc, nan=False):
    """FP16 result bits of an accumulator, and whether it saturated."""
    if nan:
        return FP16_NAN, False
    magnitude = abs(acc)
    sign = 0x8000 if acc < 0 else 0
    if magnitude == 0:
        return 0, False
    shift = max(magnitude.bit_length() - 11, 0)
    significand = magnitude >> shift
    if shift:
        remainder = magnitude & ((1 << shift) - 1)
        half = 1 << (shift - 1)
        if remainder > half or (remainder == half and significand & 1):
            significand += 1
            if significand == 2048:
                significand, shift = 1024, shift + 1
    rounded = significand << shift
    if rounded > FP16_MAX_VALUE:
        return sign | FP16_MAX, True
    if rounded < FP16_MIN_NORMAL:
        return 0, False
    exponent = shift + 10 - 40 + 15
    return sign | (exponent << 10) | (significand & 0x3FF), False


def drain_int32(acc):
    if acc > INT32_MAX:
        return unsigned(INT32_MAX, 32), True
    if acc < INT32_MIN:
        return unsigned(INT32_MIN, 32), True
    return unsigned(acc, 32), False


def drain(mode, acc, nan=False):
    if mode == FP16:
        return drain_fp16(acc, nan)
    return drain_int32(acc)


# COMMAND WORD

class Command:
    def __init__(self, length, mode, clear=False, act_bank=0, wgt_bank=0,
                 act_release=False, wgt_release=False):
        assert 1 <= length <= DEPTH
        self.length = length
        self.mode = mode
        self.clear = bool(clear)
        self.act_bank = act_bank
        self.wgt_bank = wgt_bank
        self.act_release = bool(act_release)
        self.wgt_release = bool(wgt_release)

    @classmethod
    def decode(cls, word):
        return cls(length=(word & 0xFF) + 1, mode=(word >> 8) & 1, clear=(word >> 9) & 1,
                   act_bank=(word >> 10) & 1, wgt_bank=(word >> 11) & 1,
                   act_release=(word >> 12) & 1, wgt_release=(word >> 13) & 1)

    def encode(self):
        return ((self.length - 1) | self.mode << 8 | self.clear << 9 | self.act_bank << 10
                | self.wgt_bank << 11 | self.act_release << 12 | self.wgt_release << 13)

    def __repr__(self):
        return f"Command(0x{self.encode():04x})"


# ENGINE

class Bank:
    def __init__(self):
        self.words = [0] * DEPTH
        self.loaded = False
        self.length = 0
        self.writable_from = 0


class LoadPort:
    def __init__(self, long_flag):
        self.long_flag = long_flag
        self.fifo = []               # (accept edge, bank, index, data, last)
        self.burst_bank = None
        self.burst_index = 0
        self.banks = [Bank(), Bank()]

    def accept(self, edge, data, last, dest):
        if self.burst_bank is None:
            self.burst_bank, self.burst_index = dest & 1, 0
        self.fifo.append((edge, self.burst_bank, self.burst_index, data, bool(last)))
        self.burst_index += 1
        if last:
            self.burst_bank = None

    def write(self, edge):
        if not self.fifo or self.fifo[0][0] >= edge:
            return 0
        _, bank_index, index, data, last = self.fifo[0]
        bank = self.banks[bank_index]
        if bank.loaded or edge < bank.writable_from:
            return 0
        self.fifo.pop(0)
        if index < DEPTH:
            bank.words[index] = data
        if last:
            bank.loaded = True
            bank.length = min(index + 1, DEPTH)
            return self.long_flag if index >= DEPTH else 0
        return 0

    def operand(self, bank_index, step):
        bank = self.banks[bank_index]
        if step < bank.length:
            return bank.words[step], False
        return 0, True


class Pass:
    def __init__(self, command, start, lanes):
        self.command = command
        self.start = start
        self.first_step = start + max(lanes - command.length, 0)
        self.last_step = self.first_step + command.length - 1
        self.beats = []              # (res_tdata, res_tuser, res_tlast)


class Engine:
    """Cycle model of mac_engine at its ports, one call of step() per clk edge."""

    def __init__(self, lanes=LANES, in_reset=False):
        self.lanes = lanes
        self.edge = 0
        self.reset_samples = [0, 0] if in_reset else [1, 1]
        self.flags = 0
        self._clear()

    def _clear(self):
        self.act = LoadPort(ACT_BURST_LONG)
        self.wgt = LoadPort(WGT_BURST_LONG)
        self.queue = []              # (accept edge, Command)
        self.last_step = -1
        self.acc = [[0] * self.lanes for _ in range(TILES)]
        self.nan = [[False] * self.lanes for _ in range(TILES)]
        self.last_mode = None
        self.schedule = {}           # drive edge -> beat
        self.passes = []
        self.flags = 0

    # readiness for the transfer at the next edge
    def in_reset(self, edge=None):
        edge = self.edge if edge is None else edge
        return self.reset_samples[edge] == 0      # sample of edge - 2

    def cmd_ready(self):
        return not self.in_reset() and len(self.queue) < 2

    def act_ready(self):
        return not self.in_reset() and len(self.act.fifo) < FIFO_DEPTH

    def wgt_ready(self):
        return not self.in_reset() and len(self.wgt.fifo) < FIFO_DEPTH

    def result(self):
        """Beat sampled at the next edge, or None."""
        if self.in_reset():
            return None
        return self.schedule.get(self.edge - 1)

    def step(self, rst_n=1, cmd=None, act=None, wgt=None):
        """Advance one edge. cmd is a word, act and wgt are (data, last, dest); returns what was accepted."""
        edge = self.edge
        accepted = (cmd is not None and self.cmd_ready(),
                    act is not None and self.act_ready(),
                    wgt is not None and self.wgt_ready())
        resetting = self.in_reset()
        self.reset_samples.append(1 if rst_n else 0)
        if resetting:
            self._clear()
            self.schedule = {e: b for e, b in self.schedule.items() if e < edge - 1}
        else:
            beat = self.schedule.get(edge - 1)
            if beat is not None and beat[2]:
                self.flags |= PASS_DONE
            self.flags |= self.act.write(edge)
            self.flags |= self.wgt.write(edge)
            self._start(edge)
            if accepted[0]:
                self.queue.append((edge, Command.decode(cmd)))
            if accepted[1]:
                self.act.accept(edge, *act)
            if accepted[2]:
                self.wgt.accept(edge, *wgt)
        self.edge += 1
        return accepted

    def _start(self, edge):
        if not self.queue or self.queue[0][0] >= edge or edge <= self.last_step:
            return
        command = self.queue[0][1]
        act_bank = self.act.banks[command.act_bank]
        wgt_bank = self.wgt.banks[command.wgt_bank]
        if not (act_bank.loaded and wgt_bank.loaded):
            return
        self.queue.pop(0)
        run = Pass(command, edge, self.lanes)
        self._compute(run)
        self.last_step = run.last_step
        for bank, release in ((act_bank, command.act_release), (wgt_bank, command.wgt_release)):
            if release:
                bank.loaded = False
                bank.writable_from = run.last_step + 2
        for lane, beat in enumerate(run.beats):
            self.schedule[run.last_step + BEAT_DELAY + lane] = beat
        self.passes.append(run)

    def _compute(self, run):
        command = run.command
        mode = command.mode
        if command.clear or mode != self.last_mode:
            self.acc = [[0] * self.lanes for _ in range(TILES)]
            self.nan = [[False] * self.lanes for _ in range(TILES)]
        self.last_mode = mode
        for step in range(command.length):
            act_word, act_short = self.act.operand(command.act_bank, step)
            wgt_word, wgt_short = self.wgt.operand(command.wgt_bank, step)
            if act_short or wgt_short:
                self.flags |= PASS_LONG
            for tile in range(TILES):
                a = (act_word >> (16 * tile)) & 0xFFFF
                for lane in range(self.lanes):
                    b = (wgt_word >> (16 * lane)) & 0xFFFF
                    value, nan = addend(mode, a, b)
                    if nan:
                        self.nan[tile][lane] = True
                        self.flags |= NAN_INPUT
                    self.acc[tile][lane], saturated = accumulate(self.acc[tile][lane], value)
                    if saturated:
                        self.flags |= ACC_SATURATED
        for lane in range(self.lanes):
            data = 0
            for tile in range(TILES):
                word, saturated = drain(mode, self.acc[tile][lane], self.nan[tile][lane])
                if saturated:
                    self.flags |= RESULT_SATURATED
                data |= word << (32 * tile)
            user = (1 if lane == 0 else 0) | (mode << 1)
            run.beats.append((data, user, lane == self.lanes - 1))

    # registers
    def busy(self):
        return bool(self.queue) or any(e >= self.edge - 1 for e in self.schedule)

    def status(self):
        value = ENGINE_RESET if self.in_reset() else 0
        value |= BUSY if self.busy() else 0
        value |= len(self.queue) << QUEUE_SHIFT
        for index in range(2):
            value |= self.act.banks[index].loaded << (ACT_LOADED_SHIFT + index)
            value |= self.wgt.banks[index].loaded << (WGT_LOADED_SHIFT + index)
        if self.queue:
            head = self.queue[0][1]
            value |= 0 if self.act.banks[head.act_bank].loaded else WAIT_ACT
            value |= 0 if self.wgt.banks[head.wgt_bank].loaded else WAIT_WGT
            value |= HEAD_ACT_BANK if head.act_bank else 0
            value |= HEAD_WGT_BANK if head.wgt_bank else 0
        return value

    def clear_flags(self, mask, strobe=0xF):
        """FLAGS write between two edges. A flag that the next edge sets stays set."""
        if strobe & 1:
            self.flags &= ~mask


# STREAM HELPERS

def pack(values, width=16):
    word = 0
    for index, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * index)
    return word


def unpack(word, count, width=16):
    return [(word >> (width * index)) & ((1 << width) - 1) for index in range(count)]


def burst(words, bank):
    return [(word, index == len(words) - 1, bank) for index, word in enumerate(words)]


def run_traffic(engine, commands=(), act_bursts=(), wgt_bursts=(), limit=20000):
    """Drive whole bursts and commands back to back until every pass has drained."""
    commands = list(commands)
    act_beats = [beat for item in act_bursts for beat in item]
    wgt_beats = [beat for item in wgt_bursts for beat in item]
    beats = []
    for _ in range(limit):
        beat = engine.result()
        if beat is not None:
            beats.append((engine.edge, beat))
        taken = engine.step(cmd=commands[0] if commands else None,
                            act=act_beats[0] if act_beats else None,
                            wgt=wgt_beats[0] if wgt_beats else None)
        if taken[0]:
            commands.pop(0)
        if taken[1]:
            act_beats.pop(0)
        if taken[2]:
            wgt_beats.pop(0)
        if not (commands or act_beats or wgt_beats or engine.busy()):
            return beats
    raise RuntimeError("traffic did not finish")
