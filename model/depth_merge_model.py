import copy

# COMPARE FUNCTIONS
NEVER = 0
LESS = 1
EQUAL = 2
LEQUAL = 3
GREATER = 4
NOTEQUAL = 5
GEQUAL = 6
ALWAYS = 7

# OPCODES
NOP = 0
SET_COMPARE = 1
SET_CLEAR = 2
TILE_OPEN = 3
TILE_CLOSE = 4
SET_BOUNDS = 5
SET_DEPTH_MODE = 6

# SIZES
SLICES = 8
WORDS = 256
SUBBLOCKS = 8
SLOTS = 64
PORT_ENTRIES = 16
LANES = 8
BASE_LATENCY = 5  # accepting edge to pass mask, less the issue cycles
DEPTH_MASK = 0xFFFFFF
RESET_CLEAR = 0xFFFFFF


class ModelError(Exception):
    pass


# TRANSFER ENCODING

def quad(x, y, coverage, depths, tag=0):
    if isinstance(depths, int):
        depths = [depths] * 16
    assert len(depths) == 16
    data = 0
    data |= (x & 0xF) << 1
    data |= (y & 0xF) << 5
    data |= (coverage & 0xFFFF) << 9
    for sample, depth in enumerate(depths):
        data |= (depth & DEPTH_MASK) << (25 + 24 * sample)
    data |= (tag & 0xFF) << 409
    return data


def packet(opcode, operands=0):
    return 1 | ((opcode & 0xF) << 1) | (operands << 5)


def set_compare(function, write_enable=True):
    return packet(SET_COMPARE, (function & 7) | (int(bool(write_enable)) << 3))


def set_clear(value):
    return packet(SET_CLEAR, value & DEPTH_MASK)


def tile_open(slot, reload=False):
    return packet(TILE_OPEN, (slot & 0x3F) | (int(bool(reload)) << 6))


def tile_close(slot, flush=True):
    return packet(TILE_CLOSE, (slot & 0x3F) | (int(bool(flush)) << 6))


def nop():
    return packet(NOP)


def field(data, low, width):
    return (data >> low) & ((1 << width) - 1)


def decode_quad(data):
    x = field(data, 1, 4)
    y = field(data, 5, 4)
    coverage = field(data, 9, 16)
    depths = [field(data, 25 + 24 * sample, 24) for sample in range(16)]
    tag = field(data, 409, 8)
    return x, y, coverage, depths, tag


# TILE STORAGE MAP

def quad_slice(x, y):
    return 4 * ((y >> 2) & 1) + ((x >> 2) & 3)


def sample_location(x, y, sample):
    """Slice, word index and half (0 low, 1 high) of one sample."""
    half = sample >> 3
    bank = (sample >> 1) & 3
    address = 32 * ((y >> 3) & 1) + 8 * (y & 3) + 2 * (x & 3) + half
    return quad_slice(x, y), 4 * address + bank, sample & 1


def subblock(x, y):
    return 4 * ((y >> 3) & 1) + 2 * ((y >> 1) & 1) + ((x >> 1) & 1)


def word_subblock(word):
    """Subblock of a word index, the inverse of the address formula."""
    address = word >> 2
    y3 = (address >> 5) & 1
    y1 = (address >> 4) & 1
    x1 = (address >> 2) & 1
    return 4 * y3 + 2 * y1 + x1


def compare(function, new, stored):
    if function == NEVER:
        return False
    if function == LESS:
        return new < stored
    if function == EQUAL:
        return new == stored
    if function == LEQUAL:
        return new <= stored
    if function == GREATER:
        return new > stored
    if function == NOTEQUAL:
        return new != stored
    if function == GEQUAL:
        return new >= stored
    return True


# SLICE STATE

class SliceState:
    def __init__(self):
        self.depth = [[None, None] for _ in range(WORDS)]  # bank contents are not reset
        self.tag = [[None, None] for _ in range(WORDS)]
        self.store = {}
        self.reset()

    def reset(self):
        self.valid = [[False, False] for _ in range(WORDS)]
        self.summary_min = [0xFFFF] * SUBBLOCKS
        self.summary_max = [0xFFFF] * SUBBLOCKS
        self.store = {}  # contents survive a reset but may not be reloaded

    def stored(self, word, half, tile_clear):
        if self.valid[word][half]:
            return self.depth[word][half]
        return tile_clear

    def widen(self, block, depth):
        top = depth >> 8
        self.summary_min[block] = min(self.summary_min[block], top)
        self.summary_max[block] = max(self.summary_max[block], top)

    def write(self, word, half, depth, tag):
        self.depth[word][half] = depth
        self.tag[word][half] = tag
        self.valid[word][half] = True
        self.widen(word_subblock(word), depth)

    def writeback_word(self, word, tile_clear):
        value = 0
        for half in range(2):
            if self.valid[word][half]:
                sample = self.depth[word][half] | (self.tag[word][half] << 24)
            else:
                sample = tile_clear
            value |= sample << (32 * half)
        return value

    def summary_word(self):
        value = 0
        for block in range(SUBBLOCKS):
            value |= self.summary_min[block] << (32 * block)
            value |= self.summary_max[block] << (32 * block + 16)
        return value


# UNIT

class DepthMergeModel:
    """Transaction-level model: transfers take effect one at a time in acceptance order."""

    def __init__(self):
        self.slices = [SliceState() for _ in range(SLICES)]
        self.phase = 0
        self.pass_masks = [[], []]  # (phase, mask) per port
        self.issue_cycles = [[], []]  # per quad, beside its pass mask
        self.writeback = []  # (phase, beat)
        self.reload_beats = []  # (phase, beat), appended by the caller
        self.coarse_rejects = 0
        self._reset_registers()

    def _reset_registers(self):
        self.function = LESS
        self.write_enable = True
        self.clear_value = RESET_CLEAR
        self.tile_clear = RESET_CLEAR
        self.reload_next = len(self.reload_beats)

    def reset(self):
        """An rst_n pulse: every accepted transfer and reload beat not yet applied is dropped."""
        self.phase += 1
        for state in self.slices:
            state.reset()
        self._reset_registers()

    def offer_reload(self, beat):
        self.reload_beats.append((self.phase, beat))

    def step(self, item0=None, item1=None):
        """One accepted pair: port 0 first, then port 1."""
        for port, item in ((0, item0), (1, item1)):
            if item is not None:
                self.transfer(port, item)

    def transfer(self, port, data):
        if data & 1:
            self._packet(data)
        else:
            mask, cycles = self._quad(data)
            self.pass_masks[port].append((self.phase, mask))
            self.issue_cycles[port].append(cycles)

    # QUADS

    def _coarse_reject(self, state, block, coverage, depths):
        if coverage == 0:
            return False
        tops = [depths[s] >> 8 for s in range(16) if coverage >> s & 1]
        if self.function in (LESS, LEQUAL):
            return min(tops) > state.summary_max[block]
        if self.function in (GREATER, GEQUAL):
            return max(tops) < state.summary_min[block]
        return False

    def _quad(self, data):
        x, y, coverage, depths, tag = decode_quad(data)
        state = self.slices[quad_slice(x, y)]
        rejected = self._coarse_reject(state, subblock(x, y), coverage, depths)

        mask = 0
        for sample in range(16):
            if not coverage >> sample & 1:
                continue
            _, word, half = sample_location(x, y, sample)
            if compare(self.function, depths[sample], state.stored(word, half, self.tile_clear)):
                mask |= 1 << sample
                if self.write_enable:
                    state.write(word, half, depths[sample], tag)

        # Coarse reject is a shortcut of the full test, so a rejected quad must have failed it.
        if rejected:
            self.coarse_rejects += 1
            if mask:
                raise ModelError("coarse reject of a quad whose full test passes")
        return mask, self._issue_cycles(coverage, rejected)

    @staticmethod
    def _issue_cycles(coverage, rejected):
        """Issue cycles of a quad: one per group of LANES samples with coverage, else one."""
        groups = sum(1 for low in range(0, 16, LANES) if coverage >> low & ((1 << LANES) - 1))
        if rejected or groups == 0:
            return 1
        return groups

    # CONFIGURATION

    def _packet(self, data):
        opcode = field(data, 1, 4)
        if opcode == SET_COMPARE:
            self.function = field(data, 5, 3)
            self.write_enable = bool(field(data, 8, 1))
        elif opcode == SET_CLEAR:
            self.clear_value = field(data, 5, 24)
        elif opcode == TILE_OPEN:
            self._open(field(data, 5, 6), bool(field(data, 11, 1)))
        elif opcode == TILE_CLOSE:
            if field(data, 11, 1):
                self._flush(field(data, 5, 6))
        # NOP, the final revision's opcodes and the reserved ones have no effect

    def _open(self, slot, reload):
        self.tile_clear = self.clear_value
        for state in self.slices:
            state.valid = [[False, False] for _ in range(WORDS)]
        if not reload:
            top = self.clear_value >> 8
            for state in self.slices:
                state.summary_min = [top] * SUBBLOCKS
                state.summary_max = [top] * SUBBLOCKS
            return

        for state in self.slices:
            if slot not in state.store:
                raise ModelError(f"reload of slot {slot}, which no flush has written since reset")
            state.summary_min, state.summary_max = copy.deepcopy(state.store[slot])

        for word in range(WORDS):
            beat = self._next_reload_beat()
            for index, state in enumerate(self.slices):
                lane = field(beat, 64 * index, 64)
                for half in range(2):
                    sample = field(lane, 32 * half, 32)
                    state.write(word, half, sample & DEPTH_MASK, sample >> 24)

    def _next_reload_beat(self):
        while self.reload_next < len(self.reload_beats):
            phase, beat = self.reload_beats[self.reload_next]
            self.reload_next += 1
            if phase == self.phase:
                return beat
        raise ModelError("a reload tile needs more reload beats than were offered")

    def _flush(self, slot):
        for state in self.slices:
            state.store[slot] = (list(state.summary_min), list(state.summary_max))
        for word in range(WORDS):
            beat = 0
            for index, state in enumerate(self.slices):
                beat |= state.writeback_word(word, self.tile_clear) << (64 * index)
            self.writeback.append((self.phase, beat))

    # INSPECTION

    def latency(self, port, index=-1):
        """Accept-to-mask cycles of a quad without contention."""
        return BASE_LATENCY + self.issue_cycles[port][index]

    def masks(self, port):
        return [mask for phase, mask in self.pass_masks[port] if phase == self.phase]

    def writeback_beats(self):
        return [beat for phase, beat in self.writeback if phase == self.phase]


def beat_sample(beat, x, y, sample):
    """Depth and tag of one sample in a writeback or reload beat of its word."""
    index, _, half = sample_location(x, y, sample)
    value = field(beat, 64 * index + 32 * half, 32)
    return value & DEPTH_MASK, value >> 24


def tile_sample(beats, x, y, sample):
    _, word, _ = sample_location(x, y, sample)
    return beat_sample(beats[word], x, y, sample)
