"""Roanoke-GME test case generator"""

import argparse
import os
import random
import shutil
import sys

import numpy as np

import gme_model as gm

CENTRE_X = (gm.COLUMNS - 1) / 2
CENTRE_Y = (gm.ROWS - 1) / 2
QPEL_PER_BLOCK = 64


# Field builders

def clamp(value, low, high):
    return max(low, min(high, value))


def confidence_of(rng, mean, spread, high=255):
    return clamp(round(rng.gauss(mean, spread)), 0, high)


def motion_vectors(rng, pan, zoom, angle, noise, outlier_share, objects=(), inlier_confidence=(165, 40),
                   outlier_confidence=(105, 45), confidence_high=255, exact_share=0.0):
    """Return (u, v, confidence) per block for a pan, zoom and rotation about the field centre.

    pan is in quarter pels at the centre, zoom a fraction, angle in radians; objects are rectangles
    (x0, y0, x1, y1, u, v) that move on their own.
    """
    scale = zoom * QPEL_PER_BLOCK
    turn = angle * QPEL_PER_BLOCK
    blocks = []
    for index in range(gm.BLOCKS):
        x, y = gm.block_position(index)
        u = pan[0] + scale * (x - CENTRE_X) - turn * (y - CENTRE_Y)
        v = pan[1] + turn * (x - CENTRE_X) + scale * (y - CENTRE_Y)
        inlier = True
        for x0, y0, x1, y1, object_u, object_v in objects:
            if x0 <= x <= x1 and y0 <= y <= y1:
                u = object_u + rng.gauss(0, noise)
                v = object_v + rng.gauss(0, noise)
                inlier = False
        if inlier and rng.random() < outlier_share:
            u = rng.uniform(-400, 400)
            v = rng.uniform(-200, 200)
            inlier = False
        elif inlier and rng.random() >= exact_share:
            u += rng.gauss(0, noise)
            v += rng.gauss(0, noise)
        mean, spread = inlier_confidence if inlier else outlier_confidence
        blocks.append((clamp(round(u), -2048, 2047), clamp(round(v), -1024, 1023),
                       confidence_of(rng, mean, spread, confidence_high)))
    return blocks


def background(rng, confidence_high):
    """Realistic motion whose confidence stays below the threshold."""
    blocks = motion_vectors(rng, (30, -10), 0.01, 0.002, 2.0, 0.2)
    return [(u, v, rng.randint(10, confidence_high)) for u, v, _ in blocks]


def with_patch(blocks, patch):
    blocks = list(blocks)
    for (x, y), entry in patch.items():
        blocks[y * gm.COLUMNS + x] = entry
    return blocks


def words_of(blocks):
    words = [gm.vector_word(u, v, confidence) for u, v, confidence in blocks]
    words[-1] |= 1 << 31
    return words


def realistic(seed, pan, zoom, angle, noise, outlier_share, objects=(), **options):
    return words_of(motion_vectors(random.Random(seed), pan, zoom, angle, noise, outlier_share, objects,
                                   **options))


# Histogram hazard emulation

def histogram_without_forward(field_in):
    """Count bins as a histogram would without the pending-word forward, at one vector every two cycles."""
    memory = np.zeros(gm.BINS, dtype=np.int64)
    pending = None
    for word in field_in.vectors[:gm.BLOCKS]:
        fields = gm.vector_fields(word)
        update = None
        if fields["confidence"] >= field_in.conf_threshold:
            bin_index = gm.histogram_bin(fields["u"], fields["v"])
            lanes = memory[bin_index & ~3:(bin_index & ~3) + 4].copy()
            lanes[bin_index & 3] += 1
            update = (bin_index & ~3, lanes)
        if pending is not None:
            memory[pending[0]:pending[0] + 4] = pending[1]
        pending = update
    if pending is not None:
        memory[pending[0]:pending[0] + 4] = pending[1]
    return memory


# Cases

HIST_EQUAL_VECTOR = (-262, 150)
RESET_SCENE_SEED = 1102
HIST_EQUAL_CONFIDENCE = 200


def case_workload():
    return [
        gm.Field(realistic(101, (14, -6), 0.008, 0.002, 1.2, 0.12)),
        gm.Field(realistic(102, (18, -4), 0.012, 0.003, 1.5, 0.15, objects=[(8, 20, 19, 27, -60, 24)])),
        gm.Field(realistic(103, (24, 2), 0.016, -0.002, 2.0, 0.20)),
        gm.Field(realistic(104, (-10, 8), -0.010, 0.004, 1.5, 0.22, objects=[(40, 4, 51, 11, 80, -40)])),
    ]


def case_hist_equal():
    u, v = HIST_EQUAL_VECTOR
    return [gm.Field(words_of([(u, v, HIST_EQUAL_CONFIDENCE)] * gm.BLOCKS))]


def case_hist_split():
    rng = random.Random(201)

    # Fill bin A with a pan, then alternate bins B and C in different histogram words
    blocks = []
    for index in range(gm.BLOCKS):
        if index < 1000:
            blocks.append((64 + rng.randint(-2, 2), -32 + rng.randint(-2, 2), 200))
        elif index % 2 == 0:
            blocks.append((320 + rng.randint(-20, 20), 96 + rng.randint(-10, 10), 200))
        else:
            blocks.append((-448 + rng.randint(-20, 20), 224 + rng.randint(-10, 10), 200))
    split = gm.Field(words_of(blocks))

    # Confine the confident vectors to 4 x 3 blocks so that every pair is rejected and the peak decides
    base_x, base_y = 30, 20
    patch_bins = {
        (0, 0): (-192, -160), (1, 0): (-191, -161), (2, 0): (-193, -159), (3, 0): (-192, -158),
        (0, 1): (128 + 64, 64 + 32), (1, 1): (-640 + 64, 320 + 32), (2, 1): (128 + 64, 64 + 30),
        (3, 1): (-640 + 64, 320 + 30),
        (0, 2): (128 + 60, 64 + 28), (1, 2): (640 + 64, -320 + 32), (2, 2): (-1024 + 64, 448 + 32),
        (3, 2): (1024 + 64, -448 + 32),
    }
    patch = {(base_x + dx, base_y + dy): (u, v, 200) for (dx, dy), (u, v) in patch_bins.items()}
    small = gm.Field(words_of(with_patch(background(rng, 127), patch)))
    return [split, small]


def case_conf255():
    return [gm.Field(realistic(301, (20, -8), 0.01, 0.002, 1.5, 0.15, confidence_high=254), conf_threshold=255)]


def case_single():
    rng = random.Random(401)
    return [gm.Field(words_of(with_patch(background(rng, 127), {(10, 5): (70, -30, 200)})))]


def case_patch2x2():
    rng = random.Random(501)
    patch = {(20 + dx, 10 + dy): (190 + 3 * dx, 31 + 3 * dy, 200) for dx in (0, 1) for dy in (0, 1)}
    return [gm.Field(words_of(with_patch(background(rng, 127), patch)))]


def case_resid0():
    return [gm.Field(realistic(601, (16, -12), 0.0, 0.0, 1.0, 0.15, exact_share=0.6), residual_threshold=0)]


def case_thresholds():
    return [
        gm.Field(realistic(701, (12, -6), 0.01, 0.002, 2.5, 0.2), conf_threshold=96, residual_threshold=24),
        gm.Field(realistic(702, (14, -5), 0.012, 0.002, 2.5, 0.2), conf_threshold=160, residual_threshold=8),
    ]


def case_short():
    first = realistic(801, (22, -9), 0.009, 0.001, 1.5, 0.15)
    shortened = realistic(803, (22, -9), 0.009, 0.001, 1.5, 0.15)[:1000]
    shortened[-1] |= 1 << 31
    return [gm.Field(first), gm.Field(realistic(802, (-16, 6), -0.006, 0.003, 1.5, 0.15)), gm.Field(shortened)]


def case_long():
    rng = random.Random(901)
    lengthened = [word & 0x7FFFFFFF for word in realistic(902, (10, 4), 0.007, -0.002, 1.5, 0.15)]
    lengthened += [gm.vector_word(-900 + rng.randint(-30, 30), 500 + rng.randint(-30, 30), 250)
                   for _ in range(60)]
    lengthened[-1] |= 1 << 31
    return [gm.Field(lengthened), gm.Field(realistic(903, (12, 3), 0.008, -0.002, 1.5, 0.15))]


def case_stall():
    return [gm.Field(realistic(1001 + number, (8 + 4 * number, -3 + number), 0.005 + 0.003 * number,
                               0.001 * number, 1.5, 0.15)) for number in range(4)]


def reset_patch(rng, base_x, base_y, peak_centre):
    """Put the peak four counts ahead of the hist_equal bin R, with three more vectors next to R.

    The peak row rises by 5 qpel a block in u and v from a bin centre at a corner of the vector range,
    so the seeds of the refitted model reach the clamp.
    """
    near_u, near_v = HIST_EQUAL_VECTOR
    pu, pv = peak_centre
    patch_bins = {(dx, 0): (pu + offset, pv + offset) for dx, offset in enumerate((-8, -3, 2, 7))}
    patch_bins.update({
        (0, 1): (near_u, near_v), (1, 1): (near_u + 8, near_v), (2, 1): (near_u, near_v),
        (3, 1): (near_u + 8, near_v),
        (0, 2): (near_u, near_v), (1, 2): (near_u + 8, near_v),
    })
    patch = {(base_x + dx, base_y + dy): (u, v, 200) for (dx, dy), (u, v) in patch_bins.items()}
    return words_of(with_patch(background(rng, 127), patch))


def split_scene(seed, left, right, boundary=30):
    """Join two motions at a column, so that which one wins depends on the pairs drawn."""
    rng = random.Random(seed)
    left_blocks = motion_vectors(rng, *left)
    right_blocks = motion_vectors(rng, *right)
    blocks = [left_blocks[i] if gm.block_position(i)[0] < boundary else right_blocks[i] for i in range(gm.BLOCKS)]
    return words_of(blocks)


def case_reset_hist():
    rng = random.Random(1101)
    return [
        gm.Field(reset_patch(rng, 12, 8, (1984, 992))),
        gm.Field(reset_patch(rng, 44, 25, (-1984, -992))),
        gm.Field(split_scene(RESET_SCENE_SEED, ((-20, 10), 0.004, -0.002, 1.5, 0.12), ((12, -4), 0.0, 0.0, 1.5, 0.12))),
    ]


def case_small():
    return [gm.Field(realistic(1201, (20, -8), 0.0, 0.0, 1.0, 0.10))]


def case_tight():
    return [
        gm.Field(realistic(1328, (18, -7), 0.01, 0.003, 1.5, 0.15), residual_threshold=3),
        gm.Field(realistic(1326, (18, -7), 0.01, 0.003, 1.5, 0.15), residual_threshold=2),
    ]


CASES = {
    "workload": case_workload,
    "hist_equal": case_hist_equal,
    "hist_split": case_hist_split,
    "conf255": case_conf255,
    "single": case_single,
    "patch2x2": case_patch2x2,
    "resid0": case_resid0,
    "thresholds": case_thresholds,
    "short": case_short,
    "long": case_long,
    "stall": case_stall,
    "reset_hist": case_reset_hist,
    "small": case_small,
    "tight": case_tight,
}


# Output files

def write_hex(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def write_case(folder, fields, results):
    os.makedirs(folder, exist_ok=True)
    params = [len(fields)]
    for field_in in fields:
        params += [field_in.conf_threshold, field_in.residual_threshold, len(field_in.vectors)]
    write_hex(f"{folder}/params.hex", params)
    write_hex(f"{folder}/vectors.hex", [word for field_in in fields for word in field_in.vectors])
    write_hex(f"{folder}/expected.hex", [word for result in results for word in result.words])
    peaks = []
    for result in results:
        word = gm.model_word(result.peak)
        peaks += [word & 0xFFFFFFFF, word >> 32]
    write_hex(f"{folder}/peaks.hex", peaks)


def summary_lines(name, fields, results):
    lines = []
    for number, (field_in, result) in enumerate(zip(fields, results)):
        tx, ty, a, b = result.model
        confident = int(result.store.confident.sum())
        lines.append(
            f"{name:<11} {number}  conf {field_in.conf_threshold:>3} resid {field_in.residual_threshold:>2} "
            f"vectors {len(field_in.vectors):>4} confident {confident:>4}  "
            f"peak bin {result.peak_bin:>4} count {result.peak_count:>4}  best slot {result.best_slot:>3} "
            f"count {result.best_count:>4}  model tx {tx:>6} ty {ty:>6} a {a:>6} b {b:>6}  "
            f"count {result.count:>4} status 0x{result.status:02x}")
    return lines


# Sensitivity reports

def differs(fields, core_factory, overrides=None):
    expected = [word for result in gm.run_stream(fields) for word in result.words]
    core = core_factory()
    words = []
    for number, field_in in enumerate(fields):
        override = (overrides or {}).get(number)
        words += core.run_field(field_in, peak_override=override).words
    return words != expected


def report_histograms(fields, results):
    for number, (field_in, result) in enumerate(zip(fields, results)):
        broken = histogram_without_forward(field_in)
        broken_peak = gm.find_peak(broken)
        top = np.argsort(-result.store.histogram, kind="stable")[:4]
        counts = ", ".join(f"bin {b}: {result.store.histogram[b]} (without forward {broken[b]})" for b in top)
        print(f"  field {number}: {counts}")
        changed = differs(fields, gm.Core, {number: broken_peak})
        print(f"  field {number}: peak bin {result.peak_bin} count {result.peak_count}; without the forward "
              f"bin {broken_peak[0]} count {broken_peak[1]}; output {'changes' if changed else 'unchanged'} "
              f"with that peak")


def report_thresholds(fields):
    swapped = [gm.Field(fields[0].vectors, fields[1].conf_threshold, fields[1].residual_threshold),
               gm.Field(fields[1].vectors, fields[0].conf_threshold, fields[0].residual_threshold)]
    for number in range(2):
        mixed = list(fields)
        mixed[number] = swapped[number]
        changed = [w for r in gm.run_stream(mixed) for w in r.words] != \
            [w for r in gm.run_stream(fields) for w in r.words]
        print(f"  field {number} with the other field's thresholds: output {'changes' if changed else 'unchanged'}")


def report_reset(fields):
    before = gm.Core()
    for field_in in case_small() + case_hist_equal():
        before.run_field(field_in)
    stale_ingest = differs(fields, lambda: gm.Core(ingest_lfsr=before.ingest_lfsr))
    stale_generator = differs(fields, lambda: gm.Core(generator_lfsr=before.generator_lfsr))
    print(f"  stale ingest LFSR {before.ingest_lfsr:04x}: output {'changes' if stale_ingest else 'unchanged'}; "
          f"stale generator LFSR {before.generator_lfsr:04x}: output {'changes' if stale_generator else 'unchanged'}")
    print(f"  stale previous model {before.previous_model}: output "
          f"{'changes' if differs(fields, lambda: gm.Core(previous_model=before.previous_model)) else 'unchanged'}")
    near_bin = gm.histogram_bin(*HIST_EQUAL_VECTOR)
    for number in (0, 1):
        store, _ = gm.ingest(fields[number].vectors, fields[number].conf_threshold, gm.INGEST_LFSR_SEED)
        stale = store.histogram.copy()
        stale[near_bin] += 1
        changed = differs(fields, gm.Core, {number: gm.find_peak(stale)})
        print(f"  field {number}: one stale count in bin {near_bin}: output {'changes' if changed else 'unchanged'}")


def report_short(fields):
    stale = list(fields)
    unpadded = fields[2].vectors[:-1] + [fields[2].vectors[-1] & 0x7FFFFFFF] + fields[0].vectors[1000:]
    stale[2] = gm.Field(unpadded, fields[2].conf_threshold, fields[2].residual_threshold)
    changed = [w for r in gm.run_stream(stale) for w in r.words][2 * gm.FIELD_WORDS + 3:] != \
        [w for r in gm.run_stream(fields) for w in r.words][2 * gm.FIELD_WORDS + 3:]
    print(f"  field 2 with field 0's blocks left in place of the padding: seeds and model "
          f"{'change' if changed else 'unchanged'}")


def report_long(fields):
    extra = fields[0].vectors[gm.BLOCKS:]
    shifted = [gm.Field(fields[0].vectors[:gm.BLOCKS - 1] + [fields[0].vectors[gm.BLOCKS - 1] | 1 << 31]),
               gm.Field(extra[:-1] + [extra[-1] & 0x7FFFFFFF] + fields[1].vectors[len(extra):])]
    changed = [w for r in gm.run_stream(shifted) for w in r.words][gm.FIELD_WORDS:] != \
        [w for r in gm.run_stream(fields) for w in r.words][gm.FIELD_WORDS:]
    print(f"  field 1 if the extra vectors opened it: output {'changes' if changed else 'unchanged'}")


def report_tight(fields, results):
    for number, (field_in, result) in enumerate(zip(fields, results)):
        order = np.argsort(-result.scores, kind="stable")
        runner = int(order[1])
        model, _, _, _ = gm.refit(result.store, result.hypotheses[runner], field_in.residual_threshold)
        print(f"  field {number}: best slot {result.best_slot} count {result.best_count}, next slot {runner} "
              f"count {result.scores[runner]}; refit from the next slot: model "
              f"{'changes' if model != result.model else 'unchanged'}")


def readme_text(summary):
    return "\n".join([
        "Test cases of the Roanoke-GME testbench",
        "",
        "Every case folder listed below is generated by model/make_cases.py from the reference model",
        "model/gme_model.py. Do not edit them. Regenerate from the repository root with",
        "",
        "    python3 model/make_cases.py",
        "",
        "The folder power_lighter_default is written by hand. It holds the reports of a bad input",
        "for scripts/power_runs.py, which must fail on it.",
        "",
        "Each case folder holds four files of 32-bit hex words, one a line:",
        "",
        "  params.hex    number of fields F, then per field the confidence threshold, the residual",
        "                threshold and the number of vectors sent (the last one has end_of_field set)",
        "  vectors.hex   the vectors of all fields, back to back",
        "  expected.hex  per field, the 3 header words and the 2040 seed words of the seed port",
        "  peaks.hex     per field, the histogram peak model as {ty, tx} and {b, a}",
        "",
        "The thresholds of a field are those the core must sample at its first vector. Each case",
        "starts from a core reset. Field 0 uses parity 0. Only the thresholds case changes the",
        "thresholds between fields.",
        "",
        "Expected results (model parameters as signed integers, status bits as in the specification):",
        "",
    ] + summary + [
        "",
        "Notes on the cases:",
        "",
        "  hist_split   Field 0 is the 1,000 + 1,040 field of the histogram update rate. Its peak",
        "               does not reach the seed port, because the solved pairs carry the same pan.",
        "               Field 1 confines its 12 confident vectors to 4 x 3 blocks, so every pair is",
        "               rejected and the peak becomes the result. Its peak bin has 4 counts from",
        "               back-to-back vectors against 3 in the runner-up bin, so a histogram without",
        "               the pending-word forward gives another model.",
        "  reset_hist   Fields 0 and 1 are small patches like hist_split field 1 whose peak is one",
        "               count ahead of 3 vectors in the bin of the hist_equal vector, with 3 more",
        "               vectors 8 qpel away in the next bin. One stale count in that bin (part of",
        "               hist_equal sent before the core reset) or a stale previous model equal to the",
        "               hist_equal result change fields 0 and 1. Field 2 joins two motions at",
        "               column 30, so stale LFSR states change its result. Fields 0 and 1 also reach",
        "               the seed clamps, and field 1 saturates tx in its first refit pass, so its",
        "               later passes have no inliers and keep that model.",
        "  short        Field 2 has the motion of field 0 in the same banks, so blocks left over",
        "               from field 0 in place of the zero padding change its result.",
        "  long         The 60 extra vectors of field 0 are confident and far from the motion.",
        "  tight        Residual thresholds of 3 and 2 against vectors with 1.5 qpel of noise, so",
        "               that slot 8 of field 0 leads slot 88 by two inliers and another best slot",
        "               gives another refit. The best slot of field 1 is 127, which holds the",
        "               model of field 0. A prediction error of 1/64 qpel in the third model",
        "               position of the verify array (slots 2, 5, 8 ...) moves inliers and changes",
        "               the result.",
        "  single       The confident vector is at block (10, 5).",
        "  patch2x2     The confident vectors are at blocks (20, 10) to (21, 11).",
        "",
    ])


def main():
    parser = argparse.ArgumentParser(description="Write the Roanoke-GME test cases")
    parser.add_argument("--output", default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                          "..", "tests", "cases"))
    parser.add_argument("cases", nargs="*", help="case names (default: all)")
    arguments = parser.parse_args()
    names = arguments.cases or list(CASES)
    unknown = [name for name in names if name not in CASES]
    if unknown:
        parser.error(f"unknown case {', '.join(unknown)}")

    output = os.path.normpath(arguments.output)
    summary = []
    for name in names:
        print(f"case {name}")
        fields = CASES[name]()
        results = gm.run_stream(fields)
        folder = os.path.join(output, name)
        if os.path.isdir(folder):
            shutil.rmtree(folder)
        write_case(folder, fields, results)

        # Read the written files back through the model
        replay = gm.run_case(folder)
        if [w for r in replay for w in r.words] != [w for r in results for w in r.words]:
            print(f"ERROR {name}: the written files do not replay to the expected words")
            return 1

        lines = summary_lines(name, fields, results)
        summary += lines
        for line in lines:
            print("  " + line)
        if name in ("hist_equal", "hist_split"):
            report_histograms(fields, results)
        elif name == "thresholds":
            report_thresholds(fields)
        elif name == "reset_hist":
            report_reset(fields)
        elif name == "short":
            report_short(fields)
        elif name == "long":
            report_long(fields)
        elif name == "tight":
            report_tight(fields, results)

    if not arguments.cases:
        with open(os.path.join(output, "README.txt"), "w") as handle:
            handle.write(readme_text(summary))
    print(f"wrote {len(names)} cases to {output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
