"""Roanoke-GME reference model"""

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

COLUMNS = 60
ROWS = 34
BLOCKS = COLUMNS * ROWS
ADDRESSES = BLOCKS // 4
SLOTS = 128
CANDIDATES = 128
BINS = 1024
COUNT_LIMIT = 4095
REDRAW_LIMIT = 16
MINIMUM_DISTANCE = 16
REFIT_PASSES = 3
HEADER_WORDS = 3
FIELD_WORDS = HEADER_WORDS + BLOCKS

LFSR_MASK = 0xB400
INGEST_LFSR_SEED = 0xACE1
GENERATOR_LFSR_SEED = 0x1D0F

CONF_THRESHOLD_RESET = 128
RESIDUAL_THRESHOLD_RESET = 16

STATUS_SHORT = 1 << 0
STATUS_LONG = 1 << 1
STATUS_FEW_CANDIDATES = 1 << 2
STATUS_REDRAW_LIMIT = 1 << 3
STATUS_REFIT_KEPT = 1 << 4

ZERO_MODEL = (0, 0, 0, 0)

AHB_ID = 0x474D4502
TAP_IDCODE = 0x20C4E001


# Integer helpers

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def sat16(value):
    return max(-32768, min(32767, value))


def div(numerator, divisor):
    if divisor <= 0:
        raise ValueError("div needs a positive divisor")
    quotient = abs(numerator) // divisor
    return -quotient if numerator < 0 else quotient


def lfsr_step(state):
    bit = state & 1
    state >>= 1
    if bit:
        state ^= LFSR_MASK
    return state


# Vector and model words

def block_position(index):
    return index % COLUMNS, index // COLUMNS


def vector_fields(word):
    return {
        "u": signed(word, 12),
        "v": signed(word >> 12, 11),
        "confidence": (word >> 23) & 0xFF,
        "end_of_field": (word >> 31) & 1,
    }


def vector_word(u, v, confidence, end_of_field=0):
    if not (-2048 <= u <= 2047 and -1024 <= v <= 1023 and 0 <= confidence <= 255):
        raise ValueError(f"vector out of range: u={u} v={v} confidence={confidence}")
    return (end_of_field << 31) | (confidence << 23) | ((v & 0x7FF) << 12) | (u & 0xFFF)


def model_word(model):
    tx, ty, a, b = model
    return ((b & 0xFFFF) << 48) | ((a & 0xFFFF) << 32) | ((ty & 0xFFFF) << 16) | (tx & 0xFFFF)


def model_from_word(word):
    return (signed(word, 16), signed(word >> 16, 16), signed(word >> 32, 16), signed(word >> 48, 16))


def header_words(model, count, status):
    word = model_word(model)
    return [word & 0xFFFFFFFF, word >> 32, ((status & 0xFFFF) << 16) | (count & 0xFFFF)]


# Prediction

def predict(model, x, y):
    tx, ty, a, b = model
    pu = 256 * tx + a * x - b * y
    pv = 256 * ty + b * x + a * y
    return (pu + 2048) >> 12, (pv + 2048) >> 12


def predict_arrays(models, x, y):
    """Predict every model (rows of an N x 4 array) at every block of x, y."""
    models = np.asarray(models, dtype=np.int64).reshape(-1, 4)
    tx, ty, a, b = (models[:, column, None] for column in range(4))
    x = np.asarray(x, dtype=np.int64)[None, :]
    y = np.asarray(y, dtype=np.int64)[None, :]
    pu = 256 * tx + a * x - b * y
    pv = 256 * ty + b * x + a * y
    return (pu + 2048) >> 12, (pv + 2048) >> 12


def predict_stepped(model):
    """Predict along the verify raster by adding per-column and per-row steps only."""
    tx, ty, a, b = model
    u_hat = np.zeros(BLOCKS, dtype=np.int64)
    v_hat = np.zeros(BLOCKS, dtype=np.int64)
    row_u = 256 * tx
    row_v = 256 * ty
    for address in range(ADDRESSES):
        column_group = address % 15
        if address and column_group == 0:
            row_u -= b
            row_v += a
        if column_group == 0:
            group_u = row_u
            group_v = row_v
        else:
            group_u += 4 * a
            group_v += 4 * b
        lane_u = group_u
        lane_v = group_v
        for lane in range(4):
            index = (address // 15) * COLUMNS + 4 * column_group + lane
            u_hat[index] = (lane_u + 2048) >> 12
            v_hat[index] = (lane_v + 2048) >> 12
            lane_u += a
            lane_v += b
    return u_hat, v_hat


# Pair and refit solves

def solve_pair(first, second):
    """Solve a candidate pair, each given as (u, v, x, y); None when the pair is too close."""
    ui, vi, xi, yi = first
    uj, vj, xj, yj = second
    dx = xj - xi
    dy = yj - yi
    distance = dx * dx + dy * dy
    if distance < MINIMUM_DISTANCE:
        return None
    du = uj - ui
    dv = vj - vi
    a = sat16(div(4096 * (du * dx + dv * dy), distance))
    b = sat16(div(4096 * (dv * dx - du * dy), distance))
    tx = sat16((4096 * ui - a * xi + b * yi) >> 8)
    ty = sat16((4096 * vi - b * xi - a * yi) >> 8)
    return (tx, ty, a, b)


@dataclass
class RefitSums:
    n: int = 0
    sx: int = 0
    sy: int = 0
    su: int = 0
    sv: int = 0
    sq: int = 0
    sp: int = 0
    sr: int = 0

    @property
    def det(self):
        return self.n * self.sq - self.sx * self.sx - self.sy * self.sy


def refit_solve(sums):
    """Solve the least-squares sums; None when the pass must keep its input model."""
    n = sums.n
    det = sums.det
    if n < 2 or det == 0:
        return None
    a = sat16(div(4096 * (n * sums.sp - sums.sx * sums.su - sums.sy * sums.sv), det))
    b = sat16(div(4096 * (n * sums.sr - sums.sx * sums.sv + sums.sy * sums.su), det))
    tx = sat16(div(4096 * sums.su - a * sums.sx + b * sums.sy, 256 * n))
    ty = sat16(div(4096 * sums.sv - b * sums.sx - a * sums.sy, 256 * n))
    return (tx, ty, a, b)


# Field storage

BLOCK_X = np.arange(BLOCKS, dtype=np.int64) % COLUMNS
BLOCK_Y = np.arange(BLOCKS, dtype=np.int64) // COLUMNS


@dataclass
class FieldStore:
    """What the ingest leaves for one field: bank words, histogram, candidates and flags."""
    words: np.ndarray
    u: np.ndarray
    v: np.ndarray
    confident: np.ndarray
    histogram: np.ndarray
    candidates: list
    confident_count: int
    short: bool
    long: bool

    @property
    def candidate_count(self):
        return min(self.confident_count, CANDIDATES)

    def bank_word(self, bank, address):
        row = address // 15
        column = 4 * (address % 15) + bank
        return int(self.words[row * COLUMNS + column])


def histogram_bin(u, v):
    return (((v >> 6) & 0x1F) << 5) | ((u >> 7) & 0x1F)


def ingest(vectors, conf_threshold, ingest_lfsr):
    """Ingest one field's vectors; return the field store and the ingest LFSR state after it."""
    vectors = [int(word) for word in vectors]
    if not vectors:
        raise ValueError("a field needs at least one vector")
    for position, word in enumerate(vectors):
        if (word >> 31) & 1 and position != len(vectors) - 1:
            raise ValueError(f"end_of_field set on vector {position}, before the last")
    if not (vectors[-1] >> 31) & 1:
        raise ValueError("the last vector of a field must have end_of_field set")

    words = np.zeros(BLOCKS, dtype=np.int64)
    u = np.zeros(BLOCKS, dtype=np.int64)
    v = np.zeros(BLOCKS, dtype=np.int64)
    confident = np.zeros(BLOCKS, dtype=bool)
    histogram = np.zeros(BINS, dtype=np.int64)
    candidates = [None] * CANDIDATES
    confident_count = 0

    for index, word in enumerate(vectors[:BLOCKS]):
        fields = vector_fields(word)
        is_confident = fields["confidence"] >= conf_threshold
        words[index] = (word & 0x7FFFFFFF) | (int(is_confident) << 31)
        u[index] = fields["u"]
        v[index] = fields["v"]
        confident[index] = is_confident
        if not is_confident:
            continue

        # Update the histogram
        bin_index = histogram_bin(fields["u"], fields["v"])
        histogram[bin_index] = min(histogram[bin_index] + 1, COUNT_LIMIT)

        # Select the candidate slot
        x, y = block_position(index)
        ingest_lfsr = lfsr_step(ingest_lfsr)
        entry = (word, x, y)
        if confident_count < CANDIDATES:
            candidates[confident_count] = entry
        elif ingest_lfsr & 0xF == 0:
            candidates[(ingest_lfsr >> 4) & 0x7F] = entry
        confident_count += 1

    store = FieldStore(
        words=words, u=u, v=v, confident=confident, histogram=histogram,
        candidates=candidates[:min(confident_count, CANDIDATES)], confident_count=confident_count,
        short=len(vectors) < BLOCKS, long=len(vectors) > BLOCKS)
    return store, ingest_lfsr


# Histogram peak

def find_peak(histogram):
    """Return the first bin with the largest count, searching bins 0 to 1023 in order."""
    best_bin = 0
    best_count = int(histogram[0])
    for bin_index in range(1, BINS):
        if histogram[bin_index] > best_count:
            best_bin = bin_index
            best_count = int(histogram[bin_index])
    return best_bin, best_count


def peak_model(bin_index, count):
    if count == 0:
        return ZERO_MODEL
    s_u = signed(bin_index, 5)
    s_v = signed(bin_index >> 5, 5)
    return (2048 * s_u + 1024, 1024 * s_v + 512, 0, 0)


# Hypothesis generator

def candidate_point(entry):
    word, x, y = entry
    fields = vector_fields(word)
    return fields["u"], fields["v"], x, y


def generate(candidates, candidate_count, peak, generator_lfsr):
    """Fill slots 0 to 126; return the models, status bits and the generator LFSR state after them."""
    models = [peak]
    status = 0
    draws = []
    for _slot in range(1, SLOTS - 1):
        if candidate_count < 2:
            models.append(peak)
            status |= STATUS_FEW_CANDIDATES
            draws.append(0)
            continue
        model = None
        pairs = 0
        while model is None and pairs < REDRAW_LIMIT:
            generator_lfsr = lfsr_step(generator_lfsr)
            first = ((generator_lfsr & 0x7F) * candidate_count) >> 7
            generator_lfsr = lfsr_step(generator_lfsr)
            second = ((generator_lfsr & 0x7F) * candidate_count) >> 7
            model = solve_pair(candidate_point(candidates[first]), candidate_point(candidates[second]))
            pairs += 1
        draws.append(pairs)
        if model is None:
            model = peak
            status |= STATUS_REDRAW_LIMIT
        models.append(model)
    return models, status, generator_lfsr, draws


# Verify array

def inlier_mask(store, models, residual_threshold):
    u_hat, v_hat = predict_arrays(models, BLOCK_X, BLOCK_Y)
    residual = np.abs(store.u[None, :] - u_hat) + np.abs(store.v[None, :] - v_hat)
    return (residual <= residual_threshold) & store.confident[None, :]


def verify(store, models, residual_threshold):
    """Score all 128 slots; return the counts, the best slot and its count."""
    scores = inlier_mask(store, models, residual_threshold).sum(axis=1)
    best_slot = int(np.argmax(scores))
    return scores, best_slot, int(scores[best_slot])


# Refit

def refit_sums(store, model, residual_threshold):
    inliers = inlier_mask(store, [model], residual_threshold)[0]
    x = BLOCK_X[inliers]
    y = BLOCK_Y[inliers]
    u = store.u[inliers]
    v = store.v[inliers]
    return RefitSums(
        n=int(inliers.sum()), sx=int(x.sum()), sy=int(y.sum()), su=int(u.sum()), sv=int(v.sum()),
        sq=int((x * x + y * y).sum()), sp=int((x * u + y * v).sum()), sr=int((x * v - y * u).sum()))


def refit(store, model, residual_threshold):
    """Run the three refit passes; return the final model, its count, the kept flag and each pass."""
    kept = False
    passes = []
    for _ in range(REFIT_PASSES):
        sums = refit_sums(store, model, residual_threshold)
        solved = refit_solve(sums)
        passes.append((model, sums, solved))
        if solved is None:
            kept = True
        else:
            model = solved
    return model, passes[-1][1].n, kept, passes


# Seed output

def seed_words(model):
    u_hat, v_hat = predict_arrays([model], BLOCK_X, BLOCK_Y)
    u_hat = np.clip(u_hat[0], -2048, 2047)
    v_hat = np.clip(v_hat[0], -1024, 1023)
    words = (0xFF << 23) | ((v_hat & 0x7FF) << 12) | (u_hat & 0xFFF)
    words[-1] |= 1 << 31
    return [int(word) for word in words]


# Field and stream

@dataclass
class Field:
    vectors: list
    conf_threshold: int = CONF_THRESHOLD_RESET
    residual_threshold: int = RESIDUAL_THRESHOLD_RESET


@dataclass
class FieldResult:
    store: FieldStore
    peak_bin: int
    peak_count: int
    peak: tuple
    hypotheses: list
    draws: list
    scores: np.ndarray
    best_slot: int
    best_count: int
    refit_passes: list
    model: tuple
    count: int
    status: int
    words: list = field(default_factory=list)


class Core:
    """Core state from a core reset on: both LFSRs and the previous field's model."""

    def __init__(self, ingest_lfsr=INGEST_LFSR_SEED, generator_lfsr=GENERATOR_LFSR_SEED,
                 previous_model=ZERO_MODEL):
        self.ingest_lfsr = ingest_lfsr
        self.generator_lfsr = generator_lfsr
        self.previous_model = previous_model

    def run_field(self, field_in, peak_override=None):
        store, self.ingest_lfsr = ingest(field_in.vectors, field_in.conf_threshold, self.ingest_lfsr)
        status = (STATUS_SHORT if store.short else 0) | (STATUS_LONG if store.long else 0)

        # Find the peak
        peak_bin, peak_count = find_peak(store.histogram)
        if peak_override is not None:
            peak_bin, peak_count = peak_override
        peak = peak_model(peak_bin, peak_count)

        # Generate and score the hypotheses
        hypotheses, generator_status, self.generator_lfsr, draws = generate(
            store.candidates, store.candidate_count, peak, self.generator_lfsr)
        hypotheses.append(self.previous_model)
        status |= generator_status
        scores, best_slot, best_count = verify(store, hypotheses, field_in.residual_threshold)

        # Refit the best model
        model, count, kept, passes = refit(store, hypotheses[best_slot], field_in.residual_threshold)
        if kept:
            status |= STATUS_REFIT_KEPT
        self.previous_model = model

        result = FieldResult(
            store=store, peak_bin=peak_bin, peak_count=peak_count, peak=peak, hypotheses=hypotheses,
            draws=draws, scores=scores, best_slot=best_slot, best_count=best_count, refit_passes=passes,
            model=model, count=count, status=status)
        result.words = header_words(model, count, status) + seed_words(model)
        return result


def run_stream(fields, core=None):
    """Run fields back to back after a core reset; return one FieldResult per field."""
    core = core or Core()
    return [core.run_field(field_in) for field_in in fields]


def expected_words(fields):
    return [word for result in run_stream(fields) for word in result.words]


# AHB-Lite registers

OKAY = "OKAY"
ERROR = "ERROR"

ADDRESS_ID = 0x000
ADDRESS_CONF_THRESHOLD = 0x004
ADDRESS_RESIDUAL_THRESHOLD = 0x008
ADDRESS_STATUS = 0x00C
ADDRESS_MODEL_T = 0x010
ADDRESS_MODEL_AB = 0x014
ADDRESS_MODEL_INFO = 0x018
ADDRESS_MODEL_FIELD = 0x01C

# Word address: name and whether a write is taken
REGISTERS = {
    ADDRESS_ID >> 2: ("ID", False),
    ADDRESS_CONF_THRESHOLD >> 2: ("CONF_THRESHOLD", True),
    ADDRESS_RESIDUAL_THRESHOLD >> 2: ("RESIDUAL_THRESHOLD", True),
    ADDRESS_STATUS >> 2: ("STATUS", False),
    ADDRESS_MODEL_T >> 2: ("MODEL_T", False),
    ADDRESS_MODEL_AB >> 2: ("MODEL_AB", False),
    ADDRESS_MODEL_INFO >> 2: ("MODEL_INFO", False),
    ADDRESS_MODEL_FIELD >> 2: ("MODEL_FIELD", False),
}


def word_address(address):
    return (address >> 2) & 0x3FF


def ahb_response(address, write):
    """Response to a transfer that the slave takes: ERROR for an unmapped word or a write to a read-only one."""
    entry = REGISTERS.get(word_address(address))
    if entry is None or (write and not entry[1]):
        return ERROR
    return OKAY


class Registers:
    """AHB registers from hresetn on, with the newest model and the snapshot that a read of MODEL_T takes."""

    def __init__(self):
        self.conf_threshold = CONF_THRESHOLD_RESET
        self.residual_threshold = RESIDUAL_THRESHOLD_RESET
        self.model_count = 0
        self.model_received = False
        self.newest = (0, 0, 0, 0)
        self.snapshot = (0, 0, 0)

    def state(self):
        return (self.conf_threshold, self.residual_threshold, self.model_count, self.model_received, self.newest,
                self.snapshot)

    def receive(self, model, count, status, field_number):
        header = header_words(model, count, status)
        self.newest = (header[0], header[1], header[2], field_number & 0xFFFF)
        self.model_count = (self.model_count + 1) & 0xFFFF
        self.model_received = True

    def access(self, address, write, data=0):
        """Return the response and read data of one transfer; a refused one changes nothing and reads zero."""
        response = ahb_response(address, write)
        if response == ERROR:
            return response, 0
        word = word_address(address)
        if write:
            if word == ADDRESS_CONF_THRESHOLD >> 2:
                self.conf_threshold = data & 0xFF
            else:
                self.residual_threshold = data & 0xFFF
            return response, 0
        if word == ADDRESS_MODEL_T >> 2:
            self.snapshot = self.newest[1:]
        values = {
            ADDRESS_ID: AHB_ID,
            ADDRESS_CONF_THRESHOLD: self.conf_threshold,
            ADDRESS_RESIDUAL_THRESHOLD: self.residual_threshold,
            ADDRESS_STATUS: (int(self.model_received) << 16) | self.model_count,
            ADDRESS_MODEL_T: self.newest[0],
            ADDRESS_MODEL_AB: self.snapshot[0],
            ADDRESS_MODEL_INFO: self.snapshot[1],
            ADDRESS_MODEL_FIELD: self.snapshot[2],
        }
        return response, values[word << 2]


# Command line

def describe(result, number):
    tx, ty, a, b = result.model
    return (f"field {number}: tx={tx} ty={ty} a={a} b={b} count={result.count} "
            f"status=0x{result.status:04x} peak_bin={result.peak_bin} peak_count={result.peak_count} "
            f"best_slot={result.best_slot} best_count={result.best_count} "
            f"candidates={result.store.candidate_count}")


def read_hex(path):
    with open(path) as handle:
        return [int(line.split("//")[0], 16) for line in handle if line.split("//")[0].strip()]


def run_case(folder):
    params = read_hex(f"{folder}/params.hex")
    vectors = read_hex(f"{folder}/vectors.hex")
    fields = []
    offset = 0
    for number in range(params[0]):
        conf_threshold, residual_threshold, count = params[1 + 3 * number: 4 + 3 * number]
        fields.append(Field(vectors[offset:offset + count], conf_threshold, residual_threshold))
        offset += count
    return run_stream(fields)


def main():
    parser = argparse.ArgumentParser(description="Roanoke-GME reference model")
    parser.add_argument("case", nargs="?", help="case folder with params.hex and vectors.hex")
    parser.add_argument("--self-test", action="store_true", help="run the model self-checks")
    arguments = parser.parse_args()
    if arguments.self_test:
        import test_model
        sys.exit(test_model.main())
    if not arguments.case:
        parser.error("give a case folder or --self-test")
    for number, result in enumerate(run_case(arguments.case)):
        print(describe(result, number))


if __name__ == "__main__":
    main()
