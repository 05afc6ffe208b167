#!/usr/bin/env python3
# Writes the testbench cases in tests/cases from fixed seeds, and checks each with the model
import argparse
import math
import multiprocessing
import os
import sys
from dataclasses import dataclass, field

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import acq_model  # noqa: E402
import bitexact  # noqa: E402
import signals  # noqa: E402

NOISE_RMS = 16.0
SYMBOL = 40.0
GENERATOR = "model/gen_cases.py"
DEFAULT_LOSS = 0x028C
DEFAULT_TRACK = 0xA560

# Each tolerance is the model's largest error over 48 other seeds (--spread 48)
# plus a quarter, rounded up. doc/model.rst gives the figures.
SPREAD_SEEDS = 48
MARGIN = 1.25
STEP512 = 32
PHASE_SYMBOLS = 32
CHIP = signals.SAMPLE_RATE / signals.CHIP_RATE
DRIFT_TARGET = 0.1 * CHIP
FREEZE_MARGIN = 2
STF_SAMPLES = 320


def margin(worst, step=1):
    return step * math.ceil(MARGIN * worst / step - 1e-9)


def margin512(worst_samples):
    """Tolerance in 1/512 sample, rounded up to 1/16 sample."""
    return margin(worst_samples * 512, STEP512)


DSSS_CFO_TOL = margin(8)
DSSS_PHASE_TOL512 = margin512(0.347)
GAIN_TOL = margin(4)

# The decimator output is centred 3 samples late and ltf_ptr is even, so 4 samples
# come on top of the model's own spread.
LTF_TOL = 4 + math.ceil(MARGIN * 1.1)

# The window phase is the RTL's own, so the end can move by a whole 40-sample
# window against the model's, on top of the model's offset of about 10 samples.
END_TOL = 50


@dataclass
class Packet:
    kind: str
    start: float
    snr_db: float
    cfo_hz: float
    preamble: str = "long"
    psdu_bytes: int = 0
    cck_symbols: int = 0
    data_symbols: int = 4
    sco_ppm: float = 0.0
    phase: float = 0.0
    stream_symbols: int = 0
    cfo_tol: int = DSSS_CFO_TOL
    drift_worst: float = 0.0
    drift_at_target: bool = False
    cut_samples: int = 0


@dataclass
class Case:
    name: str
    samples: int
    packets: list = field(default_factory=list)
    dc: float = 0.0
    note: str = ""
    loss: int = DEFAULT_LOSS
    track: int = DEFAULT_TRACK
    noise_rms: float = NOISE_RMS
    radio_settle_ns: float = 0.0
    # cut-off bursts on the air, which are not packets to be found
    fragments: list = field(default_factory=list)


# cfo_tol and drift_worst (samples) come from the spread of each packet
CASES = [
    Case("dsss_pos", 8200, [Packet("dsss", 200.37, 20, 110e3, "long", phase=0.4,
                                    drift_worst=0.070)],
         note="long preamble and 1 Mb/s header"),
    Case("dsss_neg", 4360, [Packet("dsss", 200.81, 20, -110e3, "short", phase=2.1,
                                    drift_worst=0.158)],
         note="short preamble and 2 Mb/s header"),
    Case("ofdm_pos", 1960, [Packet("ofdm", 200.3, 35, 600e3, phase=1.0, cfo_tol=margin(8))],
         note="high level, clips at the search gain"),
    Case("ofdm_neg", 1960, [Packet("ofdm", 200.6, 22, -600e3, phase=-0.7, cfo_tol=margin(28))],
         note="moderate level"),
    Case("ofdm_low", 1960, [Packet("ofdm", 200.1, 14, -40e3, phase=0.2, cfo_tol=margin(45))],
         note="low level, gain near the top of its range"),
    Case("dsss_long", 20400, [Packet("dsss", 200.52, 20, 50e3, "long", psdu_bytes=38,
                                     sco_ppm=25.0, phase=-1.3, drift_worst=0.082)], dc=8.0,
         note="long preamble, 1 Mb/s PSDU, 25 ppm sample clock offset, DC offset"),
    Case("dsss_drift", 57820, [Packet("dsss", 200.44, 12, 40e3, "long", psdu_bytes=117,
                                      sco_ppm=80.0, phase=0.5, drift_worst=0.272, cfo_tol=margin(10),
                                      drift_at_target=True),
                               Packet("dsss", 45740.7, 12, 40e3, "long", cck_symbols=100,
                                      sco_ppm=80.0, phase=1.9, drift_worst=0.492, cfo_tol=margin(10))],
         track=0xA530,
         note="936-symbol 1 Mb/s PSDU, then 100 us of 11 Mb/s CCK, both at 12 dB and 80 ppm,"
              " loop frozen after 48 symbols"),
    Case("back_to_back", 6200, [Packet("dsss", 200.25, 25, -30e3, "short", phase=0.9,
                                        drift_worst=0.055),
                                Packet("ofdm", 4440.4, 25, 200e3, phase=2.5, cfo_tol=margin(15))],
         note="DSSS, 10 us of noise, OFDM"),
    Case("noise", 1600, [], note="noise only"),
    Case("agc_strong", 8737, [Packet("ofdm", 437.7, 28, 20e3, phase=0.5, cfo_tol=margin(10)),
                              Packet("ofdm", 2492.0, 36, -100e3, phase=1.5, cfo_tol=margin(4)),
                              Packet("ofdm", 4594.9, 40, 60e3, phase=2.5, cfo_tol=margin(3)),
                              Packet("ofdm", 6711.6, 40, 60e3, phase=-1.0, cfo_tol=margin(3))],
         noise_rms=32.0, radio_settle_ns=150.0,
         note="strong packets after 2 LSB of noise at gain 64, radio settling in 150 ns"),
    Case("agc_cut", 2900, [Packet("ofdm", 1100.6, 40, 60e3, phase=1.0, cfo_tol=margin(4))],
         noise_rms=32.0, radio_settle_ns=150.0,
         fragments=[Packet("ofdm", 600.3, 4, -50e3, phase=0.3, cut_samples=76)],
         note="1.9 us of short training at 4 dB cut off, then 10 us of noise and a strong packet"),
    Case("workload", 12000, [Packet("dsss", 200.68, 25, 70e3, "stream", stream_symbols=300,
                                    phase=0.3, drift_worst=0.050)], dc=8.0,
         note="DBPSK stream past the end of the file"),
]


def symbol_period(packet):
    return SYMBOL / (1 + packet.sco_ppm * 1e-6)


def build(case, seed):
    """Antenna words of a case and the truth of each packet."""
    rng = np.random.default_rng(seed)
    clean = np.zeros(case.samples, dtype=complex)
    truth = []
    for packet in case.packets + case.fragments:
        level = case.noise_rms * 10 ** (packet.snr_db / 20)
        if packet.kind == "dsss":
            chips = None
            if packet.preamble == "stream":
                phases = signals.dbpsk_stream(packet.stream_symbols, rng)
            else:
                phases = signals.dsss_ppdu(packet.preamble, packet.psdu_bytes, rng)
            if packet.cck_symbols:
                chips = signals.cck_chips(math.ceil(packet.cck_symbols * 11 / 8), phases[-1], rng)
            wave = signals.dsss_waveform(phases, packet.start, case.samples, packet.sco_ppm,
                                         payload_chips=chips)
            # raised-cosine chips with a roll-off of 0.5 have a mean power of 1 - 0.5 / 4
            wave = wave / math.sqrt(0.875)
            period = symbol_period(packet)
            first = packet.start - period / 22
            # A CCK payload keeps the chip clock, so its 11-chip intervals are timed too
            intervals = len(phases) + (len(chips) / 11 if chips is not None else 0)
            symbols = min(len(phases), int((case.samples - first) // period))
            timed = min(int(intervals), int((case.samples - first) // period))
            end = min(case.samples, int(math.ceil(first + intervals * period)))
            truth.append(dict(mode=1, first=first, symbols=symbols, timed=timed, end=end, period=period))
        else:
            whole = int(math.floor(packet.start))
            burst = signals.ofdm_ppdu(packet.data_symbols, packet.start - whole, rng)
            if packet.cut_samples:
                burst = burst[:packet.cut_samples]
            wave = np.zeros(case.samples, dtype=complex)
            wave[whole:whole + len(burst)] = burst
            truth.append(dict(mode=2, first=packet.start, ltf=packet.start + STF_SAMPLES,
                              end=whole + len(burst)))
        clean += level * signals.rotate(wave, packet.cfo_hz, packet.phase)
    words_i, words_q = signals.antenna_words(clean, case.noise_rms, rng, case.dc)
    return words_i, words_q, truth[:len(case.packets)]


def cfo_code(packet):
    period = 1e-6 if packet.kind == "dsss" else 0.8e-6
    return acq_model.cfo_code(2 * math.pi * packet.cfo_hz * period)


def gain_for(snr_db, noise_rms=NOISE_RMS):
    """Gain word that puts a 40-sample window of the packet at the AGC target."""
    level = noise_rms * 10 ** (snr_db / 20)
    target_rms = math.sqrt(2.0 ** (acq_model.Config().agc_target / 8) / 40)
    return min(127, 64 + 12 * math.log2(target_rms * 16 / level))


def gain_check_index(packet, handoff):
    if packet.kind == "ofdm":
        return int(math.floor(packet.start)) + STF_SAMPLES
    return handoff.start_index if handoff is not None else -1


def evaluate(case, packet, truth, handoff, gains):
    """Errors of one model hand-off against the generated truth."""
    result = dict(mode=handoff.mode if handoff else 0)
    if handoff is None:
        return result
    result["cfo_error"] = ((handoff.cfo_code - cfo_code(packet) + 2048) % 4096) - 2048
    result["detect_us"] = (handoff.detect_index - truth["first"]) / SYMBOL
    result["end_error"] = handoff.end_index - truth["end"] if handoff.end_index >= 0 else None
    check = gain_check_index(packet, handoff)
    if 0 <= check < len(gains):
        result["gain_error"] = int(gains[check]) - round(gain_for(packet.snr_db, case.noise_rms))
    if handoff.mode == 1 and handoff.sym_positions:
        errors = timing_errors(packet, truth["period"], handoff.sym_positions)
        result["phase_error"] = max(errors[:PHASE_SYMBOLS], key=abs)
        first = drift_from(handoff)
        if first < len(errors):
            result["drift"] = max((e - errors[first] for e in errors[first:]), key=abs)
            result["chip_slips"] = sum(abs(e) >= CHIP / 2 for e in errors)
            result["handed_symbols"] = len(errors)
    if handoff.mode == 2:
        result["ltf_error"] = handoff.ltf_index - truth["ltf"]
        result["ltf_literal_error"] = handoff.ltf_literal_index - truth["ltf"]
        result["ltf_contrast"] = handoff.ltf_contrast
        result["ltf_literal_contrast"] = handoff.ltf_literal_contrast
    return result


def drift_from(handoff):
    """Handed-off symbol from which the bench checks the drift of a frozen loop."""
    return max(PHASE_SYMBOLS, handoff.freeze_symbol + FREEZE_MARGIN)


def radio_delay(settle_ns):
    """Samples from the model's gain change to the radio's first sample at the new gain.

    agc_gain changes 150 to 162.5 ns after the window's last sample is taken,
    and the model's gain field 6 samples after it. A radio that settles in
    settle_ns takes its first sample at the new gain up to
    ceil((162.5 + settle_ns) / 25) samples after the last one.
    """
    if settle_ns <= 0:
        return 0
    return math.ceil((162.5 + settle_ns) / 25.0) - acq_model.AGC_DELAY


def model_config(case, overrides=None):
    track = dict(track_symbols=case.track & 0xFF, kp=(case.track >> 8) & 0xF, ki=(case.track >> 12) & 0xF)
    radio = dict(radio_delay=radio_delay(case.radio_settle_ns))
    return acq_model.Config(loss_threshold=case.loss & 0xFF, loss_windows=(case.loss >> 8) & 0xF,
                            **dict(track, **radio, **(overrides or {})))


def run_model(case, words_i, words_q, overrides=None):
    handoffs, gains, _ = acq_model.Engine(model_config(case, overrides)).run(words_i, words_q)
    return handoffs, gains


def match(case, truth, handoffs):
    """Pairs each packet with the hand-off detected while it was on the air."""
    pairs = []
    for true in truth:
        found = None
        for handoff in handoffs:
            if true["first"] <= handoff.detect_index <= true["end"]:
                found = handoff
                break
        pairs.append(found)
    return pairs


def drift_tol512(packet):
    """Drift tolerance in 1/512 sample: the model's spread with margin, or the target itself."""
    if packet.drift_at_target:
        return math.floor(DRIFT_TARGET * 512)
    return margin512(packet.drift_worst)


def within(result, packet, ends):
    if result["mode"] != (1 if packet.kind == "dsss" else 2):
        return False
    if abs(result["cfo_error"]) > packet.cfo_tol:
        return False
    if abs(result.get("gain_error", 99)) > GAIN_TOL:
        return False
    if packet.kind == "dsss" and abs(result.get("phase_error", 99)) * 512 > DSSS_PHASE_TOL512:
        return False
    drift_tol = drift_tol512(packet) / 512
    if packet.kind == "dsss" and (abs(result.get("drift", 0)) > drift_tol or result.get("chip_slips", 0)):
        return False
    if packet.kind == "ofdm" and abs(result.get("ltf_error", 99)) > LTF_TOL:
        return False
    end_error = result.get("end_error")
    if ends and (end_error is None or abs(end_error) > END_TOL):
        return False
    return True


def write_case(directory, case, words_i, words_q, truth, handoffs, gains):
    with open(os.path.join(directory, case.name + ".hex"), "w") as out:
        out.write("// generated by %s, case %s\n" % (GENERATOR, case.name))
        for value_i, value_q in zip(words_i, words_q):
            out.write("%04x %04x\n" % (value_i & 0xFFFF, value_q & 0xFFFF))

    pairs = match(case, truth, handoffs)
    lines = ["# generated by %s, case %s: %s" % (GENERATOR, case.name, case.note),
             "samples %d" % case.samples,
             "noise_rms %.1f" % case.noise_rms,
             "dc %.1f" % case.dc,
             "noise_gain %d" % round(gain_for(-100, case.noise_rms)),
             "reg_loss 0x%04x" % case.loss,
             *(["radio_settle_ns %d" % case.radio_settle_ns] if case.radio_settle_ns else []),
             *(["reg_track 0x%04x" % case.track] if case.track != DEFAULT_TRACK else []),
             "packets %d" % len(case.packets)]
    for number, (packet, true, handoff) in enumerate(zip(case.packets, truth, pairs)):
        lines.append("packet %d" % number)
        lines.append("mode %d" % true["mode"])
        lines.append("start_index %d" % math.floor(true["first"]))
        lines.append("packet_end_index %d" % true["end"])
        lines.append("ends_in_file %d" % (true["end"] < case.samples))
        lines.append("end_tol %d" % END_TOL)
        lines.append("snr_db %.1f" % packet.snr_db)
        lines.append("gain_expected %d" % round(gain_for(packet.snr_db, case.noise_rms)))
        lines.append("gain_check_index %d" % gain_check_index(packet, handoff))
        lines.append("gain_tol %d" % GAIN_TOL)
        lines.append("cfo_hz %d" % round(packet.cfo_hz))
        lines.append("cfo_code %d" % cfo_code(packet))
        lines.append("cfo_tol_codes %d" % packet.cfo_tol)
        if packet.kind == "dsss":
            lines.append("preamble %s" % packet.preamble)
            lines.append("symbol_index %d" % round(packet.start))
            lines.append("symbol_pos512 %d" % round(packet.start * 512))
            lines.append("symbol_period %.6f" % true["period"])
            lines.append("symbols %d" % true["symbols"])
            lines.append("timed_symbols %d" % true["timed"])
            lines.append("sco_ppm %.1f" % packet.sco_ppm)
            lines.append("phase_tol512 %d" % DSSS_PHASE_TOL512)
            lines.append("phase_symbols %d" % PHASE_SYMBOLS)
            lines.extend(drift_comment(packet, evaluate(case, packet, true, handoff, gains)))
            lines.append("drift_tol512 %d" % drift_tol512(packet))
        else:
            lines.append("ltf_index %d" % round(true["ltf"]))
            lines.append("ltf_tol %d" % LTF_TOL)
            lines.append("handoff_samples %d" % ((true["end"] - round(true["ltf"])) // 2))
        if handoff is None:
            lines.append("model_detect_index -1")
            continue
        lines.append("model_detect_index %d" % handoff.detect_index)
        lines.append("model_start_index %d" % handoff.start_index)
        lines.append("model_end_index %d" % handoff.end_index)
        lines.append("model_cfo_code %d" % handoff.cfo_code)
        check = gain_check_index(packet, handoff)
        lines.append("model_gain %d" % (gains[check] if 0 <= check < len(gains) else -1))
        if packet.kind == "ofdm":
            lines.append("model_ltf_index %d" % handoff.ltf_index)
        elif handoff.sym_positions:
            lines.append("model_handoff_pos512 %d" % round(handoff.sym_positions[0] * 512))
            lines.append("model_freeze_symbol %d" % handoff.freeze_symbol)
            lines.append("drift_from_symbol %d" % drift_from(handoff))
    with open(os.path.join(directory, case.name + ".exp"), "w") as out:
        out.write("\n".join(lines) + "\n")


def drift_comment(packet, result):
    """Comment lines for a drift tolerance that misses the 0.1-chip target."""
    if packet.drift_worst * MARGIN <= DRIFT_TARGET:
        return []
    lines = ["# The model misses the drift target of 0.1 chip here. Its largest drift over %d seeds"
             % SPREAD_SEEDS,
             "# is %.2f samples (%.2f chip), and drift_tol512 is that figure plus a quarter."
             % (packet.drift_worst, packet.drift_worst / CHIP)]
    if result.get("chip_slips", 0):
        lines.append("# On this file the model's timing error passes half a chip on %d of its %d"
                     " handed-off symbols," % (result["chip_slips"], result["handed_symbols"]))
        lines.append("# so the chip alignment check is expected to fail here for a DUT that"
                     " tracks as the model does.")
    return lines


def check(case, truth, handoffs, gains):
    """Model results of a case, one line each, and the number of misses."""
    pairs = match(case, truth, handoffs)
    lines = []
    misses = 0
    for packet, true, handoff in zip(case.packets, truth, pairs):
        result = evaluate(case, packet, true, handoff, gains)
        ok = within(result, packet, true["end"] < case.samples)
        misses += not ok
        text = ("ok   " if ok else "MISS ") + format_result(result)
        if abs(result.get("drift", 0)) > DRIFT_TARGET or result.get("chip_slips", 0):
            text += " (drift target missed)"
        lines.append(text)
    extra = len(handoffs) - sum(p is not None for p in pairs)
    if extra:
        misses += extra
        lines.append("MISS %d false detection(s)" % extra)
    return lines, misses


def format_result(result):
    parts = ["mode %d" % result["mode"]]
    for key, value in result.items():
        if key == "mode" or value is None:
            continue
        parts.append("%s %s" % (key, ("%.2f" % value) if isinstance(value, float) else value))
    return " ".join(parts)


def generate(directory):
    os.makedirs(directory, exist_ok=True)
    misses = 0
    for case in CASES:
        words_i, words_q, truth = build(case, 0)
        handoffs, gains = run_model(case, words_i, words_q)
        write_case(directory, case, words_i, words_q, truth, handoffs, gains)
        lines, case_misses = check(case, truth, handoffs, gains)
        misses += case_misses
        print("%-13s %s" % (case.name, "\n              ".join(lines) or "ok   no detection"))
    return misses


def spread_run(job):
    case, seed, overrides = job
    words_i, words_q, truth = build(case, seed)
    handoffs, gains = run_model(case, words_i, words_q, overrides)
    pairs = match(case, truth, handoffs)
    _, misses = check(case, truth, handoffs, gains)
    results = [evaluate(case, packet, true, handoff, gains)
               for packet, true, handoff in zip(case.packets, truth, pairs)]
    return misses, results


def spread(count, overrides):
    jobs = [(case, seed, overrides) for case in CASES for seed in range(1, count + 1)]
    with multiprocessing.Pool() as pool:
        outcomes = pool.map(spread_run, jobs)
    for number_case, case in enumerate(CASES):
        table = {}
        misses = 0
        for case_misses, results in outcomes[number_case * count:(number_case + 1) * count]:
            misses += case_misses
            for number, result in enumerate(results):
                for key, value in result.items():
                    if value is not None:
                        table.setdefault((number, key), []).append(value)
        print("%s: %d seeds, %d outside tolerance" % (case.name, count, misses))
        for (number, key), values in sorted(table.items()):
            values = np.array(values, dtype=float)
            print("  packet %d %-22s mean %9.3f std %8.3f min %9.3f max %9.3f nonzero %3d" % (
                number, key, values.mean(), values.std(), values.min(), values.max(),
                np.count_nonzero(values)))


def ingress_vectors(directory):
    """ADC codes through DC removal and the decimator, for mirroring the exact path."""
    rng = np.random.default_rng(7)
    codes_i = [200] * 96 + [-511] * 32 + list(rng.integers(-512, 512, 192))
    codes_q = [-150] * 96 + [511] * 32 + list(rng.integers(-512, 512, 192))
    for k in range(16):
        value = 511 if k % 7 in (2, 3, 4) else -512
        codes_i.append(value)
        codes_q.append(-value - 1)
    dc_i = bitexact.dc_remove(codes_i)
    dc_q = bitexact.dc_remove(codes_q)
    with open(os.path.join(directory, "ingress_vectors.txt"), "w") as out:
        out.write("# generated by %s: n code_i code_q dc_i dc_q dec_i dec_q\n" % GENERATOR)
        for n in range(len(codes_i)):
            out.write("%d %d %d %d %d %d %d\n" % (
                n, codes_i[n], codes_q[n], dc_i[n], dc_q[n],
                bitexact.decimate_at(dc_i, n), bitexact.decimate_at(dc_q, n)))


def level_job(job):
    snr_db, normalize, seed = job
    case = Case("level", 4360, [Packet("dsss", 200.81, snr_db, 60e3, "short", phase=2.1)])
    words_i, words_q, truth = build(case, seed)
    config = acq_model.Config(el_normalize=normalize)
    handoffs, gains, _ = acq_model.Engine(config).run(words_i, words_q)
    if not handoffs or not handoffs[0].sym_positions:
        return float("nan"), -1
    packet = case.packets[0]
    period = truth[0]["period"]
    errors = [p - packet.start - round((p - packet.start) / period) * period
              for p in handoffs[0].sym_positions[:PHASE_SYMBOLS]]
    return float(np.max(np.abs(errors))), int(gains[handoffs[0].start_index])


def levels(count):
    """On-time phase error of a DSSS packet against its level, for each normalization."""
    normalizations = ("gain_lock", "gain", "power")
    jobs = [(snr, normalize, seed) for snr in (12, 20, 28, 36, 44)
            for normalize in normalizations for seed in range(1, count + 1)]
    with multiprocessing.Pool() as pool:
        outcomes = pool.map(level_job, jobs)
    print("snr_db  gain  max |phase error| in samples (%s)" % " / ".join(normalizations))
    group = len(normalizations) * count
    for k in range(0, len(jobs), group):
        worst = [max(error for error, _ in outcomes[k + n * count:k + (n + 1) * count])
                 for n in range(len(normalizations))]
        print("%6d  %4d  %s" % (jobs[k][0], outcomes[k][1], "  ".join("%8.3f" % w for w in worst)))


DRIFT_SNR = (12, 16, 20, 25, 30, 35)
DRIFT_PAYLOAD = 1500
DRIFT_STUDY_PSDU = 40


def timing_errors(packet, period, positions):
    return [p - packet.start - round((p - packet.start) / period) * period for p in positions]


def drift_job(job):
    snr_db, seed, overrides = job
    sco_ppm = 50.0 if seed % 2 else -50.0
    packet = Packet("dsss", 200.3 + 0.37 * seed, snr_db, 60e3, "long", psdu_bytes=DRIFT_STUDY_PSDU,
                    sco_ppm=sco_ppm, phase=0.7 * seed)
    case = Case("drift", 200 + (192 + 8 * DRIFT_STUDY_PSDU) * 40 + 400, [packet])
    words_i, words_q, truth = build(case, seed)
    config = acq_model.Config(**dict({"barker_gate": False}, **overrides))
    handoffs, gains, _ = acq_model.Engine(config).run(words_i, words_q)
    pairs = match(case, truth, handoffs)
    handoff = pairs[0]
    if handoff is None or handoff.mode != 1 or handoff.freeze_symbol < 0:
        return None
    errors = timing_errors(packet, truth[0]["period"], handoff.sym_positions)
    first = handoff.freeze_symbol
    last = len(errors) - 1
    rate = (errors[last] - errors[first]) / (last - first)
    gain = int(gains[handoff.start_index])
    return max(abs(e) for e in errors[:PHASE_SYMBOLS]), abs(rate) * DRIFT_PAYLOAD, first, gain


def drift(count, overrides):
    """Timing error at the start of a hand-off and its drift after the freeze, against the level.

    The payload is run for DRIFT_STUDY_PSDU bytes only. After the freeze the NCO
    steps by a constant amount, so the drift is exactly linear and is scaled to
    DRIFT_PAYLOAD symbols. That holds only for a loop that holds every frozen
    symbol, so the Barker gate is off here unless --set turns it on.
    """
    jobs = [(snr, seed, overrides) for snr in DRIFT_SNR for seed in range(1, count + 1)]
    with multiprocessing.Pool() as pool:
        outcomes = pool.map(drift_job, jobs)
    print("settings %s" % (overrides or "reset values"))
    print("snr_db  gain  lost  max |error| first %d (samples)  max drift over %d symbols (chips)"
          % (PHASE_SYMBOLS, DRIFT_PAYLOAD))
    for k in range(0, len(jobs), count):
        found = [o for o in outcomes[k:k + count] if o is not None]
        lost = count - len(found)
        if not found:
            print("%6d  %4s  %4d" % (jobs[k][0], "-", lost))
            continue
        print("%6d  %4d  %4d  %8.3f  %8.3f" % (
            jobs[k][0], found[0][3], lost, max(o[0] for o in found),
            max(o[1] for o in found) / (signals.SAMPLE_RATE / signals.CHIP_RATE)))


def parse_overrides(text):
    overrides = {}
    for item in filter(None, (text or "").split(",")):
        key, value = item.split("=")
        default = getattr(acq_model.Config(), key)
        if isinstance(default, bool):
            overrides[key] = value in ("1", "true", "True")
        else:
            overrides[key] = type(default)(value)
    return overrides


def main():
    parser = argparse.ArgumentParser(description="Write the test cases and check them with the model.")
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--spread", type=int, default=0,
                        help="run the model on this many other seeds per case and print the spread")
    parser.add_argument("--levels", type=int, default=0,
                        help="run the early-late level study on this many seeds per level")
    parser.add_argument("--drift", type=int, default=0,
                        help="run the sample clock drift study on this many seeds per level")
    parser.add_argument("--set", help="model settings for --spread and --drift, as key=value,key=value")
    parser.add_argument("--only", help="comma-separated case names")
    args = parser.parse_args()
    if args.only:
        names = args.only.split(",")
        CASES[:] = [case for case in CASES if case.name in names]
    if args.spread:
        spread(args.spread, parse_overrides(args.set))
        return 0
    if args.levels:
        levels(args.levels)
        return 0
    if args.drift:
        drift(args.drift, parse_overrides(args.set))
        return 0
    directory = os.path.normpath(args.out)
    misses = generate(directory)
    ingress_vectors(directory)
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
