#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : testbench vector generator for the detector
# ============================================================================

import argparse
import pathlib
import sys

import numpy as np

import det_model as dm

CASES_DIR = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


# ----------------------------------------------------------------------------
# Case definitions
# ----------------------------------------------------------------------------

def rule_decoder(batch):
    return lambda pass_index, llrs: dm.decoder_priors(batch, llrs)


def saturated_priors(batch, seed):
    """Priors near full scale for resolved streams, given per pass."""
    rng = np.random.default_rng(seed)
    qm = dm.QM[batch.mod]

    def priors(pass_index, llrs):
        result = []
        for rb in range(dm.RBS):
            bits = batch.bits[rb]
            sign = np.where(bits == 0, 1, -1)
            full = np.where(bits == 0, 127, -128)
            if pass_index == 1:
                values = full
            elif pass_index == 2:
                values = sign * rng.integers(124, 128, size=bits.shape) - (bits == 1)
                values[:, 6, :] = -full[:, 6, :] - 1
                values[:, 7, :] = 0
            else:
                values = full.copy()
                values[:, 1::2, :] = 0
                if qm > 2:
                    values[:, 1::2, 2:] = -128
            result.append([int(v) for v in np.clip(values, -128, 127).reshape(-1)])
        return result

    return priors


def full_scale(batch, rng, extreme):
    """Replace the samples with full-scale values to reach every saturation."""
    shape_h = batch.h.shape
    shape_y = batch.y.shape
    if extreme:
        def draw(shape):
            return np.where(rng.integers(0, 2, size=shape) == 1, 32767, -32768)
    else:
        def draw(shape):
            return rng.integers(-32768, 32768, size=shape)
    batch.h = draw(shape_h) + 1j * draw(shape_h)
    batch.y = draw(shape_y) + 1j * draw(shape_y)
    batch.frame()


def cancelled_clip(batch, rng, gain, noise):
    """Matched-filter outputs clipped on one panel and cancelled on another.

    In RB-symbol r, panel r mod 8 drives both parts of Y20 for stream s mod 8
    of subcarrier s to the negative limit, and panel (r + 3) mod 8 nearly
    cancels it. The summed residual stays small, so a change of one in the
    clipped value reaches the LLRs. Both panels carry the same orthogonal
    Hadamard columns, and the other panels no channel.
    """
    hadamard = np.array([[1]])
    while hadamard.shape[0] < dm.ANTENNAS:
        hadamard = np.block([[hadamard, hadamard], [hadamard, -hadamard]])
    columns = hadamard[:, :dm.LAYERS]
    batch.h = np.zeros(batch.h.shape, dtype=complex)
    batch.y = np.zeros(batch.y.shape, dtype=complex)
    level = int(round((1 << 28) / (dm.ANTENNAS * gain)))
    for rb in range(dm.RBS):
        for panel, sign in ((rb % dm.PANELS, -1), ((rb + 3) % dm.PANELS, 1)):
            antennas = slice(panel * dm.ANTENNAS, (panel + 1) * dm.ANTENNAS)
            batch.h[rb, antennas, :] = gain * columns
            for s in range(dm.SUBCARRIERS):
                pattern = columns[:, s % dm.LAYERS]
                if sign < 0:
                    batch.y[rb, s, antennas] = -32767 * pattern * (1 + 1j)
                else:
                    amplitude = level + rng.integers(-4, 5, size=2)
                    spread = rng.integers(-noise, noise + 1, size=(2, dm.ANTENNAS))
                    batch.y[rb, s, antennas] = (amplitude[0] * pattern + spread[0]) + 1j * (amplitude[1] * pattern + spread[1])
    batch.frame()


def opposed_columns(batch, rng, magnitude):
    """Streams 0 and 1 alike on panels 0, 1, 6, 7 and opposed on 2 to 5.

    Each panel's G_10 is large, the four west words saturate in the chain
    before they cancel, so the summed G depends on the order of the adds.
    """
    symbols = dm.map_bits(batch.bits, batch.mod)
    noise_power = batch.n0 * 512
    for p in range(dm.PANELS):
        antennas = slice(p * dm.ANTENNAS, (p + 1) * dm.ANTENNAS)
        sign = 1 if p in (0, 1, 6, 7) else -1
        column = magnitude * np.exp(2j * np.pi * rng.random((dm.RBS, dm.ANTENNAS)))
        batch.h[:, antennas, 0] = np.rint(column.real) + 1j * np.rint(column.imag)
        batch.h[:, antennas, 1] = sign * batch.h[:, antennas, 0]
    received = np.einsum("ral,rsl->rsa", batch.h, symbols)
    received = received + (rng.standard_normal(received.shape)
                           + 1j * rng.standard_normal(received.shape)) * np.sqrt(noise_power / 2)
    y_real, y_imag, batch.clipped = dm.quantize(received)
    batch.y = y_real + 1j * y_imag
    batch.frame()


def case_chainorder():
    rng = np.random.default_rng(500)
    batch = dm.Batch(rng, 0, 2, 15.0)
    opposed_columns(batch, rng, 12700.0)
    return [(batch, rule_decoder(batch))]


def case_workload():
    rng = np.random.default_rng(100)
    first = dm.Batch(rng, 1, 3, 15.0)
    second = dm.Batch(rng, 2, 4, 15.0)
    return [(first, rule_decoder(first)), (second, rule_decoder(second))]


def case_allmod():
    rng = np.random.default_rng(200)
    batches = []
    for mod, snr in zip(range(4), (8.0, 12.0, 18.0, 24.0)):
        batch = dm.Batch(rng, mod, 2, snr)
        batches.append((batch, rule_decoder(batch)))
    return batches


def case_saturated():
    rng = np.random.default_rng(300)
    qpsk = dm.Batch(rng, 0, 3, 30.0)
    qam = dm.Batch(rng, 3, 4, 30.0)
    return [(qpsk, saturated_priors(qpsk, 301)), (qam, saturated_priors(qam, 302))]


def case_fullscale():
    rng = np.random.default_rng(400)
    uniform = dm.Batch(rng, 3, 2, 20.0)
    full_scale(uniform, rng, False)
    uniform.n0 = int(rng.integers(1, 1 << 24))
    extreme = dm.Batch(rng, 0, 3, 20.0)
    full_scale(extreme, rng, True)
    extreme.n0 = 1
    return [(uniform, rule_decoder(uniform)), (extreme, rule_decoder(extreme))]


def case_mfclip():
    rng = np.random.default_rng(600)
    batch = dm.Batch(rng, 0, 2, 20.0)
    cancelled_clip(batch, rng, 600, 20)
    batch.n0 = 8
    return [(batch, rule_decoder(batch))]


def case_backsub():
    # Seed chosen so that a back-substitution sum lies within a few units of a
    # rounding step and one LLR of pass 1 follows that rounding
    rng = np.random.default_rng(19)
    batch = dm.Batch(rng, 3, 2, 25.0)
    return [(batch, rule_decoder(batch))]


def case_random(seed):
    rng = np.random.default_rng(seed)
    batches = []
    for index in range(int(rng.integers(1, 3))):
        mod = int(rng.integers(0, 4))
        passes = int(rng.integers(2 if index == 0 else 1, 5))
        snr = float(rng.uniform(5.0, 25.0))
        panels = int(rng.choice([1, 2, 4, 8]))
        batch = dm.Batch(rng, mod, passes, snr, panels=panels)
        batches.append((batch, rule_decoder(batch)))
    return batches


CASES = {
    "workload":  case_workload,
    "allmod":    case_allmod,
    "saturated": case_saturated,
    "fullscale": case_fullscale,
    "chainorder": case_chainorder,
    "mfclip":    case_mfclip,
    "backsub":   case_backsub,
    "random_1":  lambda: case_random(1),
    "random_2":  lambda: case_random(2),
    "random_3":  lambda: case_random(3),
}


# ----------------------------------------------------------------------------
# Running and writing
# ----------------------------------------------------------------------------

def run_case(batches):
    """Returns per batch: the priors sent and the LLRs expected, per pass."""
    detector = dm.Detector()
    records = []
    for batch, decoder in batches:
        sent = {}

        def recording(pass_index, llrs, decoder=decoder, sent=sent):
            sent[pass_index] = decoder(pass_index, llrs)
            return sent[pass_index]

        llrs = detector.run_batch(batch.ingress, batch.mod, batch.passes, batch.n0, recording)
        records.append((sent, llrs))
    return records


def tagged_lines(symbol, pass_index, rb_llrs):
    lines = []
    for rb, llrs in enumerate(rb_llrs):
        tag = dm.make_tag(symbol, pass_index, rb)
        for index, word in enumerate(dm.pack_llrs(llrs)):
            lines.append(f"{(int(index == 0) << 76) | (tag << 64) | word:020x}")
    return lines


def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def write_case(directory, batches, records):
    directory.mkdir(parents=True, exist_ok=True)
    write_lines(directory / "batches.hex",
                [f"{(batch.passes << 28) | (batch.mod << 24) | batch.n0:08x}" for batch, _ in batches])

    for p in range(dm.PANELS):
        write_lines(directory / f"ingress_p{p}.hex",
                    [f"{(int(first) << 64) | word:017x}" for batch, _ in batches for first, word in batch.ingress[p]])

    prior_lines = []
    llr_lines = []
    for symbol, ((batch, _), (sent, llrs)) in enumerate(zip(batches, records)):
        for pass_index in range(1, batch.passes):
            prior_lines.extend(tagged_lines(symbol % 64, pass_index, sent[pass_index]))
        for pass_index in range(batch.passes):
            llr_lines.extend(tagged_lines(symbol % 64, pass_index, llrs[pass_index]))
    write_lines(directory / "prior.hex", prior_lines)
    write_lines(directory / "llr.hex", llr_lines)

    counts = [len(batches), len(batches) * dm.BATCH_WORDS, len(prior_lines), len(llr_lines)]
    write_lines(directory / "count.hex", [f"{count:08x}" for count in counts])


def summary_lines(name, batches, records):
    lines = []
    for index, ((batch, _), (_, llrs)) in enumerate(zip(batches, records)):
        errors = [dm.bit_errors(batch, pass_llrs)[0] for pass_llrs in llrs]
        total = dm.RBS * dm.SUBCARRIERS * dm.LAYERS * dm.QM[batch.mod]
        saturated = [sum(int(np.sum(np.abs(np.asarray(x)) >= 127)) for x in pass_llrs) for pass_llrs in llrs]
        lines.append(f"{name:<10} {index:>5} {dm.MOD_NAMES[batch.mod]:>7} {batch.passes:>6} {batch.n0:>8} "
                     f"{total:>6} {' '.join(f'{e:>5}' for e in errors):<24} "
                     f"{' '.join(f'{s:>5}' for s in saturated)}")
    return lines


# ----------------------------------------------------------------------------
# Reading a case back
# ----------------------------------------------------------------------------

def read_hex(path):
    return [int(line, 16) for line in path.read_text().split()]


def check_case(directory):
    """Runs the model from the case files and compares with llr.hex."""
    batch_words = read_hex(directory / "batches.hex")
    counts = read_hex(directory / "count.hex")
    ingress = [read_hex(directory / f"ingress_p{p}.hex") for p in range(dm.PANELS)]
    priors = read_hex(directory / "prior.hex")
    expected = read_hex(directory / "llr.hex")
    problems = []
    if counts != [len(batch_words), len(ingress[0]), len(priors), len(expected)]:
        problems.append(f"count.hex {counts} disagrees with the files")

    def split(words):
        blocks = {}
        tag = None
        for word in words:
            if word >> 76:
                tag = (word >> 64) & 0xFFF
                blocks[tag] = []
            if tag is None:
                raise ValueError("word before the first RB-symbol")
            blocks[tag].append(word & ((1 << 64) - 1))
        return blocks

    prior_blocks = split(priors)
    detector = dm.Detector()
    produced = []
    for index, word in enumerate(batch_words):
        passes = word >> 28
        mod = (word >> 24) & 0xF
        n0 = word & 0xFFFFFF
        panel_words = [[(bool(w >> 64), w & ((1 << 64) - 1))
                        for w in ingress[p][index * dm.BATCH_WORDS:(index + 1) * dm.BATCH_WORDS]]
                       for p in range(dm.PANELS)]

        def decoder(pass_index, llrs, symbol=index % 64):
            return [dm.unpack_llrs(prior_blocks[dm.make_tag(symbol, pass_index, rb)]) for rb in range(dm.RBS)]

        results = detector.run_batch(panel_words, mod, passes, n0, decoder)
        for pass_index, rb_llrs in enumerate(results):
            produced.extend(int(line, 16) for line in tagged_lines(index % 64, pass_index, rb_llrs))
    if produced != expected:
        mismatch = next((n for n, (a, b) in enumerate(zip(produced, expected)) if a != b), min(len(produced), len(expected)))
        problems.append(f"llr.hex differs from the model at word {mismatch}")
    return problems


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description="Write the detector test cases.")
    parser.add_argument("cases", nargs="*", default=list(CASES), help="cases to write, all by default")
    parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
    parser.add_argument("--check", action="store_true", help="check existing case files instead")
    args = parser.parse_args(argv)

    if args.check:
        failed = 0
        for name in args.cases:
            problems = check_case(args.out / name)
            print(f"{name:<10} {'pass' if not problems else 'FAIL ' + '; '.join(problems)}")
            failed += bool(problems)
        return 1 if failed else 0

    print(f"{'case':<10} {'batch':>5} {'mod':>7} {'passes':>6} {'n0':>8} {'bits':>6} "
          f"{'bit errors per pass':<24} saturated LLRs per pass")
    for name in args.cases:
        batches = CASES[name]()
        records = run_case(batches)
        write_case(args.out / name, batches, records)
        for line in summary_lines(name, batches, records):
            print(line)
    return 0


if __name__ == "__main__":
    sys.exit(main())
