# ============================================================================
# test_model.py : fixed-point model against the float MMSE-PIC reference
# ============================================================================

import shutil

import numpy as np
import pytest

import det_model as dm
import gen_cases


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def run_fixed(batch, decoder=None):
    if decoder is None:
        decoder = gen_cases.rule_decoder(batch)
    sent = {}

    def recording(pass_index, llrs):
        sent[pass_index] = decoder(pass_index, llrs)
        return sent[pass_index]

    detector = dm.Detector()
    results = detector.run_batch(batch.ingress, batch.mod, batch.passes, batch.n0, recording)
    return detector, results, sent


def llr_mismatch(batch, results, sent):
    """Worst agreement of any pass with the float reference given the same priors."""
    worst_fraction = 1.0
    sign_errors = 0
    for pass_index, llrs in enumerate(results):
        fixed = np.concatenate([np.asarray(rb_llrs) for rb_llrs in llrs])
        reference = np.concatenate(dm.float_pass(batch, sent.get(pass_index)))
        reference = np.clip(reference, -128, 127)
        close = np.abs(fixed - reference) <= 3 + 0.05 * np.abs(reference)
        worst_fraction = min(worst_fraction, float(np.mean(close)))
        confident = np.abs(reference) >= 4
        sign_errors += int(np.sum(np.sign(fixed[confident]) != np.sign(reference[confident])))
    return worst_fraction, sign_errors


def agrees(batch, results, sent):
    fraction, sign_errors = llr_mismatch(batch, results, sent)
    return fraction >= 0.995 and sign_errors == 0


def posterior_means(detector, batch, rb):
    gram = [dm.chain_sum(words) for words in zip(*(panel.gram_words(rb) for panel in detector.panels))]
    lower, _, diag_recip = dm.factor(gram, batch.n0, [dm.E_ONE] * dm.LAYERS)
    panel_resid = [panel.resid_words(rb) for panel in detector.panels]
    means = []
    for s in range(dm.SUBCARRIERS):
        resid = [dm.chain_sum([(int(pr[0][s, k]), int(pr[1][s, k])) for pr in panel_resid])
                 for k in range(dm.LAYERS)]
        xhat = dm.solve(lower, diag_recip, resid, [(0, 0)] * dm.LAYERS)
        means.append([complex(*x) / dm.X_ONE for x in xhat])
    return np.array(means)


# ----------------------------------------------------------------------------
# Reciprocal
# ----------------------------------------------------------------------------

def test_recip():
    for value in [1, 2, 3, 1023, 1024, 65535, 65536, 1 << 23, (1 << 24) - 1, 123456789]:
        q, p = dm.recip(value)
        assert abs(q - (1 << (24 + p)) / value) <= 1 + 2 ** (24 + p) / value * 2 ** -23
    assert dm.recip(0) == ((1 << 24) - 1, 0)


# ----------------------------------------------------------------------------
# Noiseless data
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("mod", [0, 3])
def test_noiseless(mod):
    rng = np.random.default_rng(11 + mod)
    batch = dm.Batch(rng, mod, 2, 60.0, noiseless=True)
    detector, results, sent = run_fixed(batch)

    for llrs in results:
        assert dm.bit_errors(batch, llrs)[0] == 0
    assert agrees(batch, results, sent)

    # Posterior mean of pass 1 close to the sent symbols
    for rb in (0, 9):
        sent = dm.map_bits(batch.bits[rb], mod)
        error = np.abs(posterior_means(detector, batch, rb) - sent)
        assert error.max() < 0.01


# ----------------------------------------------------------------------------
# Noisy data
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("mod, snr", [(0, 8.0), (1, 12.0), (2, 20.0), (3, 25.0)])
def test_noisy(mod, snr):
    rng = np.random.default_rng(21 + mod)
    batch = dm.Batch(rng, mod, 3, snr)
    _, results, sent = run_fixed(batch)
    fraction, sign_errors = llr_mismatch(batch, results, sent)
    assert fraction >= 0.995
    assert sign_errors == 0
    errors, total = dm.bit_errors(batch, results[0])
    assert 0 < errors < total // 4


# ----------------------------------------------------------------------------
# Resolved streams at high SNR
# ----------------------------------------------------------------------------

def test_saturated_qpsk():
    batch, decoder = gen_cases.case_saturated()[0]
    _, results, sent = run_fixed(batch, decoder)
    assert agrees(batch, results, sent)


# Resolved 256-QAM streams have an extrinsic precision far above 256, where a
# rounded ν would keep only a few significant bits.
def test_saturated_qam256():
    batch, decoder = gen_cases.case_saturated()[1]
    _, results, sent = run_fixed(batch, decoder)
    assert agrees(batch, results, sent)


# ----------------------------------------------------------------------------
# Broken variants must fail
# ----------------------------------------------------------------------------

def operand_gram_without_conj(self, rb):
    g_real, g_imag = self.gram32[rb]
    lower_real = np.tril(dm.sat_array(g_real >> 10, 18))
    lower_imag = np.tril(dm.sat_array(g_imag >> 10, 18), -1)
    return lower_real + np.tril(lower_real, -1).T, lower_imag + lower_imag.T


ORIGINAL_DEMAP = dm.demap
ORIGINAL_RECIP = dm.recip


def demap_swapped(xhat, xbar, gains, mod):
    llrs = ORIGINAL_DEMAP(xhat, xbar, gains, mod)
    return [llrs[n ^ 1] for n in range(len(llrs))]


def recip_low(value):
    q, p = ORIGINAL_RECIP(value)
    return q - (q >> 4), p


@pytest.mark.parametrize("name", ["operand_gram", "demap", "recip"])
def test_broken_variant_fails(monkeypatch, name):
    rng = np.random.default_rng(31)
    batch = dm.Batch(rng, 1, 2, 12.0)
    if name == "operand_gram":
        monkeypatch.setattr(dm.Panel, "operand_gram", operand_gram_without_conj)
    elif name == "demap":
        monkeypatch.setattr(dm, "demap", demap_swapped)
    else:
        monkeypatch.setattr(dm, "recip", recip_low)
    _, results, sent = run_fixed(batch)
    assert not agrees(batch, results, sent)


# ----------------------------------------------------------------------------
# Batch admission and skip
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("number,expected,decision", [
    (5, 5, "accept"),
    (4, 5, "drop"),
    (37, 5, "drop"),
    (6, 5, "hold"),
    (36, 5, "hold"),
    (63, 0, "drop"),
    (0, 63, "hold"),
    (31, 63, "drop"),
    (30, 63, "hold"),
])
def test_admission(number, expected, decision):
    assert dm.admission(number, expected) == decision


def test_resume_same_batch():
    # clk_fe reset outside pass 1, every lane on E
    assert dm.resume(12, [12] * dm.PANELS) == (12, 0)
    assert dm.skip_status(0) == 0


def test_resume_after_loss():
    # reset in pass 1 of E - 1, lanes restart on E - 1 or E
    assert dm.resume(0, [63, 0, 63, 63, 0, 0, 63, 0]) == (0, 0)


def test_resume_split():
    # some lanes on E, some on E + 1
    assert dm.resume(20, [20, 21, 20, 20, 21, 20, 20, 20]) == (21, 1)
    assert dm.skip_status(1) == 0b1001


def test_resume_far_ahead():
    # one skip per batch that a lane is ahead
    assert dm.resume(62, [62] * 7 + [1]) == (1, 3)
    assert dm.resume(62, [0, 62, 63, 62, 62, 62, 62, 62]) == (0, 2)


def test_resume_numbering_kept():
    # front end 32 to 63 ahead of E = 0 after a core reset: dropped as older
    # until its numbers wrap, with no skip and no STATUS bit
    for number in (32, 40, 63):
        assert dm.admission(number, 0) == "drop"
        assert dm.resume(0, [number] * dm.PANELS) == (0, 0)
    assert dm.skip_status(0) == 0


# ----------------------------------------------------------------------------
# Committed case files
# ----------------------------------------------------------------------------

def test_case_files(tmp_path):
    source = gen_cases.CASES_DIR / "random_1"
    assert gen_cases.check_case(source) == []

    copy = tmp_path / "random_1"
    shutil.copytree(source, copy)
    lines = (copy / "llr.hex").read_text().split()
    lines[5] = f"{int(lines[5], 16) ^ 1:020x}"
    (copy / "llr.hex").write_text("".join(line + "\n" for line in lines))
    assert gen_cases.check_case(copy) != []
