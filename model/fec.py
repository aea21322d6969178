# ==============================================================================
# fec.py    K=7 convolutional code, puncturing and Viterbi decoder
# ==============================================================================

import numpy as np

GENERATOR_X = 0o171
GENERATOR_Y = 0o133

PUNCTURE = {
    "1/2": ("1",       "1"),
    "2/3": ("10",      "11"),
    "3/4": ("101",     "110"),
    "5/6": ("10101",   "11010"),
    "7/8": ("1000101", "1111010"),
}


# Traceback depth and output block; depth + 2 x block must fit the 512
# steps of the two decision macros. IDEAL_DEPTH is the study decoder's, whose
# regular passes start from the best state.
DEPTH       = 96
BLOCK       = 192
IDEAL_DEPTH = 128


def rate_fraction(rate):
    numerator, denominator = rate.split("/")
    return int(numerator), int(denominator)


def steps_for_bits(coded_bits, rate):
    numerator, denominator = rate_fraction(rate)
    return coded_bits * numerator // denominator


# ------------------------------------------------------------------------------
# Encoder
# ------------------------------------------------------------------------------

def _parity_taps(generator):
    return [6 - position for position in range(7) if generator >> position & 1]


def encode(bits, history):
    """history holds the six previous input bits, oldest first."""
    bits = np.asarray(bits, dtype=np.uint8)
    extended = np.concatenate([np.asarray(history, dtype=np.uint8), bits])
    outputs = []
    for generator in (GENERATOR_X, GENERATOR_Y):
        total = np.zeros(len(bits), dtype=np.uint8)
        for delay in _parity_taps(generator):
            total ^= extended[6 - delay:6 - delay + len(bits)]
        outputs.append(total)
    return outputs[0], outputs[1], extended[-6:].copy()


def puncture(x_bits, y_bits, rate):
    mask_x, mask_y = PUNCTURE[rate]
    period = len(mask_x)
    keep = np.array([[int(a), int(b)] for a, b in zip(mask_x, mask_y)], dtype=bool)
    steps = len(x_bits)
    pairs = np.stack([x_bits, y_bits], axis=-1)
    keep_all = np.tile(keep, (steps // period, 1))
    return pairs[keep_all]


def depuncture(soft, rate):
    mask_x, mask_y = PUNCTURE[rate]
    period = len(mask_x)
    keep = np.array([[int(a), int(b)] for a, b in zip(mask_x, mask_y)], dtype=bool)
    per_period = int(keep.sum())
    periods = len(soft) // per_period
    pairs = np.zeros((periods * period, 2), dtype=np.float64)
    pairs[np.tile(keep, (periods, 1))] = soft[:periods * per_period]
    return pairs[:, 0], pairs[:, 1]


# ------------------------------------------------------------------------------
# Trellis tables
# ------------------------------------------------------------------------------

def _trellis():
    next_state = np.arange(64)
    predecessor = np.stack([((next_state << 1) & 63), ((next_state << 1) & 63) | 1])
    input_bit = next_state >> 5
    branch = np.zeros((2, 64), dtype=np.int64)
    for j in range(2):
        register = (input_bit << 6) | predecessor[j]
        out_x = np.array([bin(value & GENERATOR_X).count("1") & 1 for value in register])
        out_y = np.array([bin(value & GENERATOR_Y).count("1") & 1 for value in register])
        branch[j] = 2 * out_x + out_y
    return predecessor, branch


PREDECESSOR, BRANCH = _trellis()


# ------------------------------------------------------------------------------
# Decoder
# ------------------------------------------------------------------------------

class Viterbi:
    """Continuous add-compare-select with a block traceback that is cut at
    every call's end. A regular pass starts in state 0, as in the chip, or
    in the best state with best_start. Arrays carry a leading stream axis."""

    def __init__(self, streams, depth=DEPTH, block=BLOCK, best_start=False):
        self.depth      = depth
        self.block      = block
        self.best_start = best_start
        self.metrics    = np.zeros((streams, 64))

    def _add_compare_select(self, soft_x, soft_y):
        streams, steps = soft_x.shape
        branch_metric = np.stack([soft_x + soft_y, soft_x - soft_y,
                                  -soft_x + soft_y, -soft_x - soft_y], axis=-1)
        decisions = np.zeros((streams, steps, 64), dtype=np.uint8)
        best = np.zeros((streams, steps), dtype=np.int64)
        metrics = self.metrics
        for step in range(steps):
            metric_step = branch_metric[:, step]
            candidate_0 = metrics[:, PREDECESSOR[0]] + metric_step[:, BRANCH[0]]
            candidate_1 = metrics[:, PREDECESSOR[1]] + metric_step[:, BRANCH[1]]
            choose_1 = candidate_1 > candidate_0
            metrics = np.where(choose_1, candidate_1, candidate_0)
            metrics -= metrics.max(axis=1, keepdims=True)
            decisions[:, step] = choose_1
            best[:, step] = metrics.argmax(axis=1)
        self.metrics = metrics
        return decisions, best

    @staticmethod
    def _trace(decisions, start_step, start_state, length):
        """Trace back from the state after start_step; returns bits of the
        steps start_step - length + 1 .. start_step, oldest first, and the
        state ahead of the oldest step."""
        streams = decisions.shape[0]
        rows = np.arange(streams)[:, None]
        state = start_state.copy()
        bits = np.zeros(start_state.shape + (length,), dtype=np.uint8)
        for back in range(length):
            step = start_step - back
            bits[..., length - 1 - back] = state >> 5
            chosen = decisions[rows, step, state]
            state = ((state << 1) & 63) | chosen
        return bits, state

    def decode(self, soft_x, soft_y):
        soft_x = np.atleast_2d(soft_x)
        soft_y = np.atleast_2d(soft_y)
        decisions, best = self._add_compare_select(soft_x, soft_y)
        streams, steps = soft_x.shape
        span = self.depth + self.block
        ends = np.arange(span, steps + 1, self.block)
        output = np.zeros((streams, steps), dtype=np.uint8)
        done = 0
        if len(ends):
            start_step = np.broadcast_to(ends - 1, (streams, len(ends)))
            start_state = best[:, ends - 1] if self.best_start else np.zeros((streams, len(ends)), dtype=np.int64)
            traced, entry = self._trace(decisions, start_step, start_state, span)
            self.entry_state = entry[:, 0]
            for index, end in enumerate(ends):
                first = end - span
                output[:, first:first + self.block] = traced[:, index, :self.block]
            done = ends[-1] - self.depth

        # Truncated traceback from the best state at the last step
        remaining = steps - done
        if remaining:
            start_step = np.full((streams, 1), steps - 1)
            start_state = best[:, steps - 1:steps]
            traced, entry = self._trace(decisions, start_step, start_state, remaining)
            output[:, done:] = traced[:, 0]
            if not done:
                self.entry_state = entry[:, 0]
        return output

    def entry_history(self):
        """The six input bits ahead of the call's first step, oldest first,
        from the state in which the first traceback left that step (state
        bit 5 is the newest bit)."""
        return ((self.entry_state[:, None] >> np.arange(6)) & 1).astype(np.uint8)

    def traceback_reads(self, steps):
        span = self.depth + self.block
        regular = max(0, (steps - span) // self.block + 1)
        done = regular * self.block if regular else 0
        return regular * span + (steps - done)
