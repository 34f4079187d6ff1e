"""Reference model self-checks"""

import random
import sys

import numpy as np

import gme_model as gm

failures = []


def check(name, condition, detail=""):
    print(f"{'PASS' if condition else 'FAIL'} {name}{': ' + detail if detail else ''}")
    if not condition:
        failures.append(name)


def random_models(rng, count):
    extremes = [(-32768, -32768, -32768, -32768), (32767, 32767, 32767, 32767),
                (32767, -32768, -32768, 32767), (-32768, 32767, 32767, -32768), gm.ZERO_MODEL]
    models = list(extremes)
    while len(models) < count:
        models.append(tuple(rng.randint(-32768, 32767) for _ in range(4)))
    return models


def stepped_matches_formula(models, predictor):
    for model in models:
        u_step, v_step = predictor(model)
        u_formula, v_formula = gm.predict_arrays([model], gm.BLOCK_X, gm.BLOCK_Y)
        if not (np.array_equal(u_step, u_formula[0]) and np.array_equal(v_step, v_formula[0])):
            return False, model
    return True, None


def truncating_predictor(model):
    tx, ty, a, b = model
    pu = 256 * tx + a * gm.BLOCK_X - b * gm.BLOCK_Y
    pv = 256 * ty + b * gm.BLOCK_X + a * gm.BLOCK_Y
    return np.trunc((pu + 2048) / 4096).astype(np.int64), np.trunc((pv + 2048) / 4096).astype(np.int64)


def exact_field(model, confidence=200):
    vectors = []
    for index in range(gm.BLOCKS):
        x, y = gm.block_position(index)
        u, v = gm.predict(model, x, y)
        vectors.append(gm.vector_word(u, v, confidence, int(index == gm.BLOCKS - 1)))
    return vectors


def sampled_field(true_u, true_v, confidence=200):
    vectors = []
    for index in range(gm.BLOCKS):
        x, y = gm.block_position(index)
        vectors.append(gm.vector_word(round(true_u(x, y)), round(true_v(x, y)), confidence,
                                      int(index == gm.BLOCKS - 1)))
    return vectors


def refit_recovers(true_model, result, tolerance_t=16, tolerance_ab=16):
    differences = [abs(p - q) for p, q in zip(result.model, true_model)]
    return (differences[0] <= tolerance_t and differences[1] <= tolerance_t
            and differences[2] <= tolerance_ab and differences[3] <= tolerance_ab
            and result.count == gm.BLOCKS), differences


def check_arithmetic():
    print("-- arithmetic")
    check("div truncates toward zero", gm.div(-7, 2) == -3 and gm.div(7, 2) == 3 and gm.div(-8, 2) == -4)
    check("sat16 clamps", gm.sat16(40000) == 32767 and gm.sat16(-40000) == -32768 and gm.sat16(5) == 5)
    check("vector word round trip",
          gm.vector_fields(gm.vector_word(-2048, 1023, 255, 1)) ==
          {"u": -2048, "v": 1023, "confidence": 255, "end_of_field": 1})
    check("model word round trip", gm.model_from_word(gm.model_word((-1, 2, -32768, 32767))) ==
          (-1, 2, -32768, 32767))

    # Walk the LFSR through its period
    state = gm.INGEST_LFSR_SEED
    period = 0
    while True:
        state = gm.lfsr_step(state)
        period += 1
        if state == gm.INGEST_LFSR_SEED or period > 70000:
            break
    check("LFSR period is 65535", period == 65535, f"period {period}")
    check("LFSR first steps", [gm.lfsr_step(0xACE1), gm.lfsr_step(0x0002)] == [0xE270, 0x0001])


def check_prediction(rng):
    print("-- prediction")
    models = random_models(rng, 400)
    matches, model = stepped_matches_formula(models, gm.predict_stepped)
    check("stepped prediction equals the formula", matches, f"first mismatch {model}")
    u_arrays, v_arrays = gm.predict_arrays(models[:40], gm.BLOCK_X, gm.BLOCK_Y)
    scalar = all(gm.predict(m, int(x), int(y)) == (u_arrays[k][i], v_arrays[k][i])
                 for k, m in enumerate(models[:40])
                 for i, (x, y) in enumerate(zip(gm.BLOCK_X, gm.BLOCK_Y)) if i % 37 == 0)
    check("scalar prediction equals the array prediction", scalar)
    largest = max(abs(256 * tx) + abs(a) * 59 + abs(b) * 33 for tx, _, a, b in models)
    check("prediction sums fit 26 signed bits", largest + 2048 < 1 << 25, f"largest {largest}")

    # Confirm the comparison catches a predictor that truncates instead of flooring
    matches, model = stepped_matches_formula(models, truncating_predictor)
    check("comparison rejects a truncating predictor", not matches, f"caught at model {model}")


def check_solves():
    print("-- solves")
    model = gm.solve_pair((40, -12, 3, 4), (40, -12, 30, 20))
    check("pair of equal vectors gives a pan", model == (640, -192, 0, 0), str(model))
    model = gm.solve_pair((0, 0, 0, 0), (4, 0, 4, 0))
    check("pair along x gives a = 1 qpel per block", model == (0, 0, 4096, 0), str(model))
    model = gm.solve_pair((0, 0, 0, 0), (0, 4, 4, 0))
    check("pair along x gives b = 1 qpel per block", model == (0, 0, 0, 4096), str(model))
    check("close pair is rejected", gm.solve_pair((0, 0, 5, 5), (9, 9, 7, 8)) is None)
    check("pair at distance 4 is kept", gm.solve_pair((0, 0, 5, 5), (0, 0, 9, 5)) is not None)
    model = gm.solve_pair((-3, 0, 0, 0), (0, 0, 7, 0))
    check("pair solve truncates the division", model[2] == gm.div(4096 * 21, 49) and model[2] == 1755,
          str(model))
    model = gm.solve_pair((2047, 0, 0, 0), (-2048, 0, 4, 0))
    check("pair solve saturates a", model[2] == -32768, str(model))
    model = gm.solve_pair((5, 0, 1, 0), (5, 0, 1, 4))
    check("pair offset uses a floor", model[0] == (4096 * 5) >> 8, str(model))
    model = gm.solve_pair((-1, 0, 3, 0), (0, 0, 8, 0))
    check("negative offset floors", model[0] == (4096 * -1 - model[2] * 3) >> 8 and
          model[0] != gm.div(4096 * -1 - model[2] * 3, 256), str(model))
    check("refit with n = 1 keeps the model", gm.refit_solve(gm.RefitSums(n=1, sx=10, sy=5, sq=125)) is None)
    check("refit with one repeated block keeps the model",
          gm.refit_solve(gm.RefitSums(n=2, sx=20, sy=10, sq=250)) is None)


def check_refit():
    print("-- refit")
    for true_model in [(37 * 16 + 5, -21 * 16 + 3, 57, -13), (-1000, 50, 800, -600)]:
        vectors = exact_field(true_model)
        result = gm.run_stream([gm.Field(vectors)])[0]
        recovered, differences = refit_recovers(true_model, result)
        check(f"refit recovers noiseless model {true_model}", recovered,
              f"model {result.model}, differences {differences}")
        largest = max(abs(gm.vector_fields(seed)["u"] - gm.vector_fields(vector)["u"]) +
                      abs(gm.vector_fields(seed)["v"] - gm.vector_fields(vector)["v"])
                      for seed, vector in zip(result.words[3:], vectors))
        check("noiseless field seeds within 2 qpel of its vectors", largest <= 2, f"largest residual {largest}")

    # Fit a real-valued motion field sampled at quarter pels
    zoom = 0.015 * 64
    angle = 0.004 * 64
    real_model = (10.5 - zoom * 29.5 + angle * 16.5, -6.25 - angle * 29.5 - zoom * 16.5, zoom, angle)
    result = gm.run_stream([gm.Field(sampled_field(
        lambda x, y: real_model[0] + zoom * x - angle * y,
        lambda x, y: real_model[1] + angle * x + zoom * y), residual_threshold=2)])[0]
    fixed = (round(real_model[0] * 16), round(real_model[1] * 16), round(zoom * 4096), round(angle * 4096))
    recovered, differences = refit_recovers(fixed, result)
    check("refit recovers a sampled zoom and rotation", recovered,
          f"model {result.model} against {fixed}, differences {differences}")

    # Confirm the recovery check fails on a field from another model
    other = gm.run_stream([gm.Field(exact_field((0, 0, 100, 0)))])[0]
    recovered, differences = refit_recovers((597, -333, 57, -13), other)
    check("recovery check rejects a wrong field", not recovered, f"differences {differences}")


def field_of(entries, confidence_low=50):
    vectors = []
    for index in range(gm.BLOCKS):
        x, y = gm.block_position(index)
        u, v, confidence = entries.get((x, y), (0, 0, confidence_low))
        vectors.append(gm.vector_word(u, v, confidence, int(index == gm.BLOCKS - 1)))
    return vectors


def check_degenerate():
    print("-- degenerate fields")
    vectors = field_of({})
    vectors[100] = gm.vector_word(300, 100, 255)
    result = gm.run_stream([gm.Field(vectors, conf_threshold=255)])[0]
    check("threshold 255 with one vector at 255 gives one candidate",
          result.store.candidate_count == 1 and result.status == gm.STATUS_FEW_CANDIDATES | gm.STATUS_REFIT_KEPT,
          f"status 0x{result.status:x}")
    vectors[100] = gm.vector_word(300, 100, 254)
    result = gm.run_stream([gm.Field(vectors, conf_threshold=255)])[0]
    check("no confident vector keeps the zero model",
          result.model == gm.ZERO_MODEL and result.count == 0 and
          result.status == gm.STATUS_FEW_CANDIDATES | gm.STATUS_REFIT_KEPT,
          f"model {result.model} count {result.count} status 0x{result.status:x}")
    check("no confident vector seeds zero",
          result.words[3:-1] == [0x7F800000] * (gm.BLOCKS - 1) and result.words[-1] == 0xFF800000)

    result = gm.run_stream([gm.Field(field_of({(10, 5): (70, -30, 200)}))])[0]
    check("single vector takes the peak model",
          result.model == (1024, -512, 0, 0) and result.count == 1 and result.best_slot == 0 and
          result.status == gm.STATUS_FEW_CANDIDATES | gm.STATUS_REFIT_KEPT,
          f"model {result.model} count {result.count} status 0x{result.status:x}")
    sums = result.refit_passes[0][1]
    check("single vector det is zero", sums.n == 1 and sums.det == 0, f"det {sums.det}")

    patch = {(20 + dx, 10 + dy): (190 + 3 * dx, 31 + 3 * dy, 200) for dx in (0, 1) for dy in (0, 1)}
    result = gm.run_stream([gm.Field(field_of(patch))])[0]
    check("2x2 patch reaches the redraw limit",
          result.status == gm.STATUS_REDRAW_LIMIT and all(d == gm.REDRAW_LIMIT for d in result.draws),
          f"status 0x{result.status:x}")
    check("2x2 patch refit solves", result.model == (2080, 16, 12288, 0) and result.count == 4,
          f"model {result.model} count {result.count}")

    # Pad a short field and drop the tail of a long one
    full = exact_field((160, -80, 40, 0))
    short = full[:1000]
    short[-1] |= 1 << 31
    result = gm.run_stream([gm.Field(short)])[0]
    check("short field pads with zero words",
          result.status & gm.STATUS_SHORT and result.count == 1000 and not result.store.confident[1000:].any(),
          f"status 0x{result.status:x} count {result.count}")
    long_vectors = [word & 0x7FFFFFFF for word in full] + [gm.vector_word(500, 500, 255)] * 59
    long_vectors.append(gm.vector_word(500, 500, 255, 1))
    result = gm.run_stream([gm.Field(long_vectors)])[0]
    check("long field drops the extra vectors",
          result.status == gm.STATUS_LONG and result.count == gm.BLOCKS and result.peak_count == gm.BLOCKS
          - result.store.histogram[:result.peak_bin].sum() - result.store.histogram[result.peak_bin + 1:].sum(),
          f"status 0x{result.status:x} count {result.count}")

    vectors = exact_field((160, -80, 0, 0))
    result = gm.run_stream([gm.Field(vectors)])[0]
    check("equal vectors fill one bin", result.peak_count == gm.BLOCKS and result.store.histogram.sum() == gm.BLOCKS)


def check_stream():
    print("-- stream")
    vectors = exact_field((160, -80, 40, 0))
    results = gm.run_stream([gm.Field(vectors), gm.Field(vectors)])
    check("slot 127 is zero after reset", results[0].hypotheses[127] == gm.ZERO_MODEL)
    check("slot 127 takes the previous model", results[1].hypotheses[127] == results[0].model)
    check("LFSRs continue across fields", results[0].hypotheses[1:127] != results[1].hypotheses[1:127])
    results_again = gm.run_stream([gm.Field(vectors)])
    check("a new stream restarts the LFSRs", results_again[0].hypotheses == results[0].hypotheses)
    check("field has 2043 words", len(results[0].words) == gm.FIELD_WORDS)

    # Track the best slot pass by pass for each number of hypotheses per pass
    scores = np.array([5, 9, 9, 3] + [9] * 123 + [9])
    scores[60] = 11
    scores[127] = 11
    for per_pass in (3, 4, 5):
        best_slot, best_count = 0, -1
        for first in range(0, gm.SLOTS, per_pass):
            for slot in range(first, min(first + per_pass, gm.SLOTS)):
                if scores[slot] > best_count:
                    best_slot, best_count = slot, scores[slot]
        check(f"best slot with {per_pass} hypotheses per pass", best_slot == int(np.argmax(scores)) == 60)


# Register map as the interface gives it: words 0 to 7 mapped, the thresholds at words 1 and 2 writable
MAPPED_WORDS = set(range(8))
WRITABLE_WORDS = {1, 2}


def response_table_matches(response):
    for address in range(4096):
        word = address >> 2
        for write in (False, True):
            refused = word not in MAPPED_WORDS or (write and word not in WRITABLE_WORDS)
            if response(address, write) != (gm.ERROR if refused else gm.OKAY):
                return False, (hex(address), write)
    return True, None


def check_registers():
    print("-- registers")
    matches, where = response_table_matches(gm.ahb_response)
    check("response of every address, read and written", matches, f"first mismatch at {where}")
    matches, where = response_table_matches(lambda address, write: gm.ahb_response(address & 0x1F, write))
    check("response check rejects a decoder that drops the upper address bits", not matches, f"caught at {where}")

    # Identifiers
    check("ID reads 0x474D4502, revision 2",
          gm.Registers().access(gm.ADDRESS_ID, False) == (gm.OKAY, 0x474D4502) and gm.AHB_ID & 0xFF == 2)
    check("IDCODE is 0x20C4E001, version field 2",
          gm.TAP_IDCODE == 0x20C4E001 and gm.TAP_IDCODE >> 28 == 2 and gm.TAP_IDCODE & 1 == 1)

    registers = gm.Registers()
    reads = [registers.access(4 * word, False) for word in range(8)]
    check("reset values", reads == [(gm.OKAY, value) for value in (0x474D4502, 0x80, 0x10, 0, 0, 0, 0, 0)],
          " ".join(f"{answer} {value:08x}" for answer, value in reads))

    # Refused transfers with a model waiting and the snapshot still clear
    result = gm.run_stream([gm.Field(exact_field((160, -80, 40, 0)))])[0]
    registers.receive(result.model, result.count, result.status, 0)
    before = registers.state()
    answers = [registers.access(address, True, 0xFFFFFFFF)
               for address in (0x000, 0x00C, 0x010, 0x014, 0x018, 0x01C, 0x020, 0x024, 0x804, 0x80A, 0xFFC)]
    check("refused writes answer ERROR and change nothing",
          answers == [(gm.ERROR, 0)] * len(answers) and registers.state() == before,
          f"{answers.count((gm.ERROR, 0))} of {len(answers)} refused")
    answers = [registers.access(address, False) for address in (0x020, 0x810, 0xC04, 0xFFC)]
    check("refused reads return zero and change nothing",
          answers == [(gm.ERROR, 0)] * len(answers) and registers.state() == before,
          f"{answers.count((gm.ERROR, 0))} of {len(answers)} refused with zero")
    check("write to MODEL_T takes no snapshot", registers.access(gm.ADDRESS_MODEL_AB, False) == (gm.OKAY, 0))

    # Read the model back through the snapshot
    reads = [registers.access(address, False)[1] for address in
             (gm.ADDRESS_STATUS, gm.ADDRESS_MODEL_T, gm.ADDRESS_MODEL_AB, gm.ADDRESS_MODEL_INFO, gm.ADDRESS_MODEL_FIELD)]
    check("model readback equals the header words", reads == [0x10001] + result.words[:3] + [0],
          " ".join(f"{value:08x}" for value in reads))

    # Threshold widths
    answers = [registers.access(gm.ADDRESS_CONF_THRESHOLD, True, 0xFFFFFFFF),
               registers.access(gm.ADDRESS_RESIDUAL_THRESHOLD, True, 0xFFFFFFFF),
               registers.access(gm.ADDRESS_CONF_THRESHOLD, False), registers.access(gm.ADDRESS_RESIDUAL_THRESHOLD, False)]
    check("threshold writes are taken at their widths",
          answers == [(gm.OKAY, 0), (gm.OKAY, 0), (gm.OKAY, 0xFF), (gm.OKAY, 0xFFF)],
          " ".join(f"{answer} {value:x}" for answer, value in answers))


def main():
    rng = random.Random(2026)
    check_arithmetic()
    check_prediction(rng)
    check_solves()
    check_refit()
    check_degenerate()
    check_stream()
    check_registers()
    if failures:
        print(f"SELF-TEST FAIL ({len(failures)}): {', '.join(failures)}")
        return 1
    print("SELF-TEST PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
