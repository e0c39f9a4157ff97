MASK12 = 0xFFF
HISTORY_BITS = 37
HISTORY_MASK = (1 << HISTORY_BITS) - 1
CHIPS_PER_W = 20

# Register order everywhere: X1A, X1B, X2A, X2B
FEEDBACK_TERMS = (
    (6, 8, 11, 12),
    (1, 2, 5, 8, 9, 10, 11, 12),
    (1, 3, 4, 5, 7, 8, 9, 10, 11, 12),
    (2, 3, 4, 8, 9, 12),
)
SHORT_CYCLE = (4092, 4093, 4092, 4093)
DEFAULT_PINIT = (0x248, 0x554, 0x925, 0x554)


def shift_once(state, terms):
    feedback = 0
    for power in terms:
        feedback ^= (state >> (power - 1)) & 1
    return ((state << 1) & MASK12) | feedback


NEXT_STATE = tuple(
    tuple(shift_once(state, terms) for state in range(4096)) for terms in FEEDBACK_TERMS
)


class PCodeGenerator:

    def __init__(self, pinit=DEFAULT_PINIT, prn=1):
        self.pinit = tuple(value & MASK12 for value in pinit)
        self.prn = prn
        self.load()

    def load(self):
        self.state = list(self.pinit)
        self.count = [0, 0, 0, 0]
        # A load sets the X2 history to ones, as the interface specification's
        # table of first chips assumes.
        self.history = HISTORY_MASK
        self.chip_in_w = 0
        self.w_count = 0
        self.flag = 1

    def chip(self):
        x1 = ((self.state[0] ^ self.state[1]) >> 11) & 1
        tap = self.prn - 1
        x2 = (self.history >> tap) & 1 if 0 <= tap < HISTORY_BITS else 0
        return x1 ^ x2

    def step(self):
        x2 = ((self.state[2] ^ self.state[3]) >> 11) & 1
        self.history = ((self.history << 1) | x2) & HISTORY_MASK

        for index in range(4):
            if self.count[index] == SHORT_CYCLE[index] - 1:
                self.state[index] = self.pinit[index]
                self.count[index] = 0
            else:
                self.state[index] = NEXT_STATE[index][self.state[index]]
                self.count[index] += 1

        self.chip_in_w += 1
        if self.chip_in_w == CHIPS_PER_W:
            self.chip_in_w = 0
            self.w_count = (self.w_count + 1) & 0xFFFF
            self.flag = 1


class CodeNco:

    def __init__(self, step):
        self.step = step & 0xFFFFFFFF
        self.accumulator = 0

    def advance(self):
        self.accumulator += self.step
        if self.accumulator >> 32:
            self.accumulator &= 0xFFFFFFFF
            return True
        return False


def chip_sequence(pinit, prn, count):
    generator = PCodeGenerator(pinit, prn)
    chips = []
    for _ in range(count):
        chips.append(generator.chip())
        generator.step()
    return chips
