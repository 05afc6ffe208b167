# Behavioural model of the acquisition engine, one ADC sample at a time
import math
from dataclasses import dataclass, field

import numpy as np

import bitexact
import signals

NCO_STEP = 29789
NCO_ONE = 8192
QUARTER_CHIP = (NCO_STEP + 2) // 4
CLEAR_SAMPLES = 128
START_BACKOFF = 8
AGC_DELAY = 6
AGC_SETTLE = 13
CFO_PRODUCTS = 8
DSSS_FIRST_METRIC = 8
DSSS_CONFIRM = 4
PLATEAU = 32
FIRST_PERIOD = 16
LTF_WINDOW = 256
LTF_SETTLE = 48
CODES_PER_LOG2 = 6


@dataclass
class Config:
    # reset values of the registers
    num_hyp: int = 2
    dsss_thresh: int = 0x0400
    ofdm_thresh: int = 0x00B0
    track_symbols: int = 96
    kp: int = 5
    ki: int = 10
    agc_target: int = 0x9C
    initial_gain: int = 64
    loss_threshold: int = 0x8C
    loss_windows: int = 2

    # choices the specification leaves open
    el_normalize: str = "gain_lock"
    el_reference_gain: int = 96
    loop_slope: float = 3.0
    integral_carry: str = "frozen"
    held_rate: str = "integral"
    average_symbols: int = 64
    barker_gate: bool = True
    gate_drop: int = 2
    gate_symbols: int = 2
    carrier_hz: float = 2437e6
    ltf_derotate: bool = True
    plateau_restart: bool = True

    # rules of the interface page, kept as options for the studies
    restart_codes: int = 4
    agc_deadband: int = 2
    dsss_confirm: int = DSSS_CONFIRM
    agc_settle: int = AGC_SETTLE

    # study only: samples by which the radio applies a new gain after the history's gain field
    radio_delay: int = 0


@dataclass
class Handoff:
    mode: int
    detect_index: int
    metric: int
    cfo_angle: float = 0.0
    cfo_code: int = 0
    start_index: int = -1
    end_index: int = -1
    sym_positions: list = field(default_factory=list)
    freeze_symbol: int = -1
    ltf_index: int = -1
    ltf_literal_index: int = -1
    ltf_contrast: float = 0.0
    ltf_literal_contrast: float = 0.0


def cfo_code(angle):
    """Angle in radians to the signed 12-bit code, 4096 codes per turn."""
    code = int(round(angle / (2 * math.pi) * 4096))
    return ((code + 2048) % 4096) - 2048


def farrow(history, base, mu):
    """Cubic Lagrange interpolation between history[base] and history[base + 1]."""
    before = history[base - 1] if base >= 1 else 0j
    weights = (-mu * (mu - 1) * (mu - 2) / 6,
               (mu + 1) * (mu - 1) * (mu - 2) / 2,
               -(mu + 1) * mu * (mu - 2) / 2,
               (mu + 1) * mu * (mu - 1) / 6)
    taps = (before, history[base], history[base + 1], history[base + 2])
    return 4 * sum(w * x for w, x in zip(weights, taps))


def early_late_offset(num_hyp):
    """Distance of the early and late hypotheses from the on-time point, in chips."""
    return 0.25 if num_hyp == 2 else 1.0 / num_hyp


def early_late_scale(config):
    """Scale from the early-late power difference to NCO units.

    The scale gives the loop a detector slope of config.loop_slope NCO units
    per NCO unit of timing error for raised-cosine chips at the AGC target and
    the reference gain. Also returns early plus late power of a centred chip
    at that level.
    """
    target_power = 2.0 ** (config.agc_target / 8) / 40
    reference = 2.0 ** ((config.el_reference_gain - 64) / CODES_PER_LOG2)
    amplitude = 4 * math.sqrt(target_power / 0.875 / reference)
    offset = early_late_offset(config.num_hyp)
    delta = 1e-4

    def s_curve(tau):
        late = signals.raised_cosine(tau + offset) ** 2
        early = signals.raised_cosine(tau - offset) ** 2
        return (late - early) * (11 * amplitude) ** 2

    slope = (s_curve(delta) - s_curve(-delta)) / (2 * delta) / NCO_STEP
    centred = 2 * (11 * amplitude * signals.raised_cosine(offset)) ** 2
    return -config.loop_slope / slope, centred


class Agc:
    """Window power, gain steps and the four AGC states.

    After a gain step the next window begins agc_settle samples after the
    window that made the step, so that it holds only samples that the radio
    took at the new gain. A window that begins there rather than on a
    boundary cannot move the gain in the fine and tracking states.
    """

    def __init__(self, config):
        self.config = config
        self.gain = config.initial_gain
        self.pending = []
        self.settled = 0
        self.visited = []
        self.steady = False
        self.restart("coarse", 40, 0)

    def restart(self, state, length, index):
        self.visited.append((state, length))
        self.state = state
        self.length = length
        self.open(index)

    def open(self, index):
        self.start = max(index, self.settled)
        self.on_boundary = index >= self.settled
        self.total = 0
        self.count = 0

    def apply(self, index):
        """Applies the gain changes due by index; returns the size of the change."""
        before = self.gain
        while self.pending and self.pending[0][0] <= index:
            self.gain = self.pending.pop(0)[1]
        return abs(self.gain - before)

    def add(self, index, power):
        """Adds one sample; returns (start, Q5.3 log2 power) when a window closes."""
        if index < self.start:
            return None
        self.total += power
        self.count += 1
        if self.count >= self.length:
            return self.close(index)
        return None

    def strobe(self, index):
        # Chip steps wander by a sample, so a window that the strobe cuts
        # short by up to two samples still counts.
        result = None
        if self.count >= self.length - 2:
            result = self.close(index)
        self.open(index + 1)
        return result

    def close(self, index):
        level = bitexact.window_log2(self.total, self.length == 32)
        movable = self.state == "coarse" or (self.state in ("fine", "tracking") and self.on_boundary)
        self.steady = True
        if movable:
            new_gain = bitexact.gain_update(self.gain, self.config.agc_target, level,
                                            self.state != "coarse")
            if abs(new_gain - self.gain) > self.config.agc_deadband:
                self.pending.append((index + AGC_DELAY, new_gain))
                self.settled = index + self.config.agc_settle
                self.steady = False
        start = self.start
        self.open(index + 1)
        return start, level


class DsssEngine:
    def __init__(self, config, history, gains):
        hyp = config.num_hyp
        self.config = config
        self.history = history
        self.gains = gains
        self.offsets = [(h * NCO_STEP + hyp // 2) // hyp for h in range(hyp)]
        if hyp == 2:
            self.early, self.late = 0, 1
            self.on_time_offset = QUARTER_CHIP
        else:
            self.early, self.late = hyp // 2 - 1, hyp // 2 + 1
            self.on_time_offset = self.offsets[hyp // 2]
        self.el_scale, self.el_centred = early_late_scale(config)
        self.active = False

    def start(self, pointer):
        hyp = self.config.num_hyp
        self.active = True
        self.phase = pointer * NCO_ONE
        self.chips = 0
        self.symbols = 0
        self.lines = [[0j] * 11 for _ in range(hyp)]
        self.ring = np.zeros((hyp, 11, 16))
        self.sums = np.zeros((hyp, 11))
        self.detected = False
        self.metric = 0
        self.above = 0
        self.boundary_lag = None
        self.locked = False

    def needed_index(self):
        return (self.phase + self.offsets[-1]) // NCO_ONE + 2

    def interpolate(self, offset):
        position = self.phase + offset
        base = position // NCO_ONE
        mu = (position - base * NCO_ONE) / NCO_ONE
        return farrow(self.history, base, mu), base, position / NCO_ONE

    def correlate(self, hyp, chip):
        line = self.lines[hyp]
        line.pop(0)
        line.append(chip)
        return sum(b * c for b, c in zip(signals.BARKER, line))

    def chip(self):
        """One chip step; returns 'first', 'boundary' or 'handoff' on a strobe."""
        lag = self.chips % 11
        results = []
        for offset in self.offsets:
            sample, base, position = self.interpolate(offset)
            results.append((self.correlate(len(results), sample), base, position))
        if self.locked:
            strobe = self.track(lag, results)
        else:
            strobe = self.search(lag, results)
        self.phase += NCO_STEP
        self.chips += 1
        return strobe

    def search(self, lag, results):
        slot = self.symbols % 16
        for hyp, (corr, _, _) in enumerate(results):
            power = abs(corr) ** 2
            self.sums[hyp, lag] += power - self.ring[hyp, lag, slot]
            self.ring[hyp, lag, slot] = power
        strobe = None
        if self.boundary_lag is not None and lag == (self.boundary_lag + 1) % 11:
            strobe = "boundary"
        if lag != 10:
            return strobe

        self.symbols += 1
        best = np.unravel_index(np.argmax(self.sums), self.sums.shape)
        total = self.sums[best[0]].sum()
        metric = bitexact.dsss_metric(int(self.sums[best]), int(total))
        # The first boundary needs two metrics in a row above the threshold, because
        # the first symbol of a strong OFDM short training field can lift one.
        if (self.boundary_lag is None and self.symbols >= DSSS_FIRST_METRIC and metric > self.config.dsss_thresh
                and self.above >= 1):
            self.boundary_lag = int(best[1])
            strobe = "first"
        if self.symbols >= DSSS_FIRST_METRIC:
            self.metric = metric
            self.best = (int(best[0]), int(best[1]))
            self.above = self.above + 1 if metric > self.config.dsss_thresh else 0
            self.detected = self.above >= self.config.dsss_confirm
        return strobe

    def lock(self):
        # Put the on-time point on the best hypothesis, with the early and late
        # hypotheses either side of it. The delay lines refill during the first
        # symbol after the move.
        best_hyp, self.peak_lag = self.best
        self.phase += self.offsets[best_hyp] - self.on_time_offset
        self.lines = [[0j] * 11 for _ in range(self.config.num_hyp)]
        self.locked = True
        self.locked_symbols = 0
        self.lock_gain = self.gains[min(len(self.gains) - 1, self.phase // NCO_ONE)]
        self.integrator = 0.0
        self.residue = 0.0
        self.frozen = False
        self.freeze_symbol = -1
        self.corrections = []
        self.timings = []
        self.gate_reference = 0
        self.gate_last = False
        self.gate_passes = []
        self.gate_fails = 0
        self.previous = None
        self.products = []
        self.cfo_ready = False
        self.cfo_angle = 0.0
        self.handoff = False
        self.sym_positions = []

    def early_late_error(self, results):
        early = abs(results[self.early][0]) ** 2
        late = abs(results[self.late][0]) ** 2
        gain = self.gains[results[self.late][1]]
        normalize = self.config.el_normalize
        if normalize == "gain":
            error = (late - early) * 2.0 ** (-(gain - 64) / CODES_PER_LOG2)
        elif normalize == "gain_lock":
            shift = gain - self.lock_gain + self.config.el_reference_gain - 64
            error = (late - early) * 2.0 ** (-shift / CODES_PER_LOG2)
        else:
            error = (late - early) / max(late + early, 1.0) * self.el_centred
        return error * self.el_scale

    def integral_whole(self, held):
        # Whole NCO units of the integral term. Without the carry the fraction
        # is dropped every symbol, as the loop filter's floor does. A symbol
        # that passes the Barker gate is tracked, so it takes the floor too.
        carry = self.config.integral_carry
        if carry == "none" or (carry == "frozen" and not held):
            return math.floor(self.integrator)
        self.residue += self.integrator
        whole = math.floor(self.residue)
        self.residue -= whole
        return whole

    def freeze(self):
        self.frozen = True
        self.freeze_symbol = len(self.sym_positions)
        rule = self.config.held_rate
        if rule == "average":
            # Study only: hold the mean correction of the last tracked symbols.
            recent = self.corrections[-self.config.average_symbols:]
            self.integrator = sum(recent) / len(recent)
            self.residue = 0.0
        elif rule == "fit":
            # Study only: least-squares slope of the measured symbol timing over
            # every tracked symbol, the best rate that those symbols can give.
            count = len(self.timings)
            index = np.arange(count) - (count - 1) / 2
            self.integrator = float(np.dot(index, self.timings) / np.dot(index, index))
            self.residue = 0.0
        elif rule == "cfo":
            # Study only: rate from the CFO estimate, for a transmitter and a radio
            # whose carrier and sample clocks are locked to one reference each.
            offset = self.cfo_angle / (2 * math.pi * 1e-6) / self.config.carrier_hz
            self.integrator = -11 * NCO_STEP * offset / (1 + offset)
            self.residue = 0.0
        elif rule == "none":
            self.integrator = 0.0

    def track(self, lag, results):
        strobe = None
        position = self.phase / NCO_ONE + self.on_time_offset / NCO_ONE
        if lag == (self.peak_lag + 1) % 11:
            strobe = "boundary"
            if self.handoff:
                self.sym_positions.append(position)
            elif self.cfo_ready:
                self.handoff = True
                self.handoff_position = position
                self.sym_positions.append(position)
                strobe = "handoff"
        if lag != self.peak_lag:
            return strobe
        self.locked_symbols += 1
        if self.locked_symbols < 2:
            return strobe

        # early-late detector and PI filter. A frozen loop keeps adding the held
        # integral, and with the Barker gate it still tracks every symbol that
        # passes the gate.
        tracking = self.locked_symbols - 1 <= self.config.track_symbols
        if not tracking and not self.frozen:
            self.freeze()
        level = bitexact.gate_level(int(abs(results[self.late][0]) ** 2),
                                    int(abs(results[self.early][0]) ** 2))
        passed = False
        if tracking:
            self.gate_reference = bitexact.gate_reference(self.gate_reference, level,
                                                          not self.timings)
            self.gate_last = True
        elif self.config.barker_gate and self.timings:
            # A symbol is tracked only when it and the symbol before it pass, so
            # that one CCK symbol that happens to pass cannot move the loop.
            level_passed = bitexact.gate_pass(level, self.gate_reference, self.config.gate_drop)
            passed = level_passed and (self.gate_last or self.config.gate_symbols == 1)
            self.gate_last = level_passed
            if passed:
                self.gate_passes.append(self.phase / NCO_ONE)
            else:
                self.gate_fails += 1
        if tracking or passed:
            error = self.early_late_error(results)
            self.integrator += error / 2 ** self.config.ki
            proportional = math.floor(error / 2 ** self.config.kp)
            correction = proportional + self.integral_whole(False)
            if tracking:
                self.timings.append(sum(self.corrections) + error / self.config.loop_slope)
            self.corrections.append(correction)
            self.phase += correction
        else:
            self.phase += self.integral_whole(True)

        # differential product with the data sign removed
        if self.config.num_hyp == 2:
            correlation = results[self.early][0] + results[self.late][0]
        else:
            correlation = results[self.config.num_hyp // 2][0]
        if self.previous is not None and not self.cfo_ready:
            product = correlation * self.previous.conjugate()
            if product.real < 0:
                product = -product
            self.products.append(product)
            if len(self.products) == CFO_PRODUCTS:
                total = sum(self.products)
                self.cfo_angle = math.atan2(total.imag, total.real)
                self.cfo_ready = True
        self.previous = correlation
        return strobe


class OfdmEngine:
    def __init__(self, config, z):
        self.config = config
        self.z = z
        spectrum = np.concatenate([[0] * 6, signals.LTF_CARRIERS, [0] * 5])
        period = np.fft.ifft(np.fft.ifftshift(spectrum))
        signs = np.where(period.real >= 0, 1, -1) + 1j * np.where(period.imag >= 0, 1, -1)
        self.ltf_coef = np.conj(signs)
        self.active = False

    def start(self, first):
        self.active = True
        self.first = first
        self.run = 0
        self.run_max = 0
        self.hold_until = 0
        self.detected = False
        self.boundary_at = None
        self.locked = False

    def gain_changed(self, index):
        # The autocorrelation spans 32 outputs, so no window that straddles a
        # large gain step counts towards the plateau.
        self.run = 0
        self.run_max = 0
        self.hold_until = index // 2 + 32

    def sample(self, m):
        """Decimated output m; returns 'first', 'boundary', 'end' or 'ltf' on an event."""
        if m - self.first < 32:
            return None
        window = self.z[m - 15:m + 1]
        delayed = self.z[m - 31:m - 15]
        corr = sum(a * b.conjugate() for a, b in zip(window, delayed))
        power = sum(int(a.real) ** 2 + int(a.imag) ** 2 for a in window)
        metric = bitexact.ofdm_metric(int(corr.real), int(corr.imag), power)
        if self.locked:
            return self.ltf_step(m)

        if metric > self.config.ofdm_thresh and m >= self.hold_until:
            self.run += 1
            self.run_max = max(self.run_max, metric)
            if self.run == PLATEAU:
                self.detected = True
                self.metric = self.run_max
                self.plateau_corr = corr
        else:
            self.run = 0
            self.run_max = 0
            # A low metric outside a hold ends the short training field that gave the
            # boundaries, so a false first boundary cannot keep the AGC in its fine state.
            if self.boundary_at is not None and m >= self.hold_until:
                self.boundary_at = None
                return "end"
        if self.boundary_at is None and self.run == FIRST_PERIOD:
            self.boundary_at = m
            return "first"
        if self.boundary_at is not None and (m - self.boundary_at) % 16 == 0:
            return "boundary"
        return None

    def lock(self, m):
        self.locked = True
        self.lock_m = m + 1
        self.cfo_angle = math.atan2(self.plateau_corr.imag, self.plateau_corr.real)
        self.ltf_literal = []
        self.ltf_rotated = []

    def ltf_step(self, m):
        # Skip outputs whose 64-sample window still holds samples from before the freeze.
        if m < self.lock_m + LTF_SETTLE or len(self.ltf_literal) == LTF_WINDOW:
            return None
        block = np.array(self.z[m - 63:m + 1])
        literal = np.dot(block, self.ltf_coef)
        rotation = np.exp(-1j * self.cfo_angle / 16 * np.arange(64))
        rotated = np.dot(block * rotation, self.ltf_coef)
        self.ltf_literal.append(bitexact.magnitude(int(literal.real), int(literal.imag)))
        self.ltf_rotated.append(bitexact.magnitude(int(rotated.real), int(rotated.imag)))
        if len(self.ltf_literal) == LTF_WINDOW:
            return "ltf"
        return None

    def ltf_result(self, magnitudes):
        """Decimated index of the first LTF sample, from the first of the two
        long-training peaks, and the peak's contrast to the rest of the window."""
        values = np.array(magnitudes, dtype=float)
        peak = int(np.argmax(values))
        if peak >= 65 and values[peak - 65:peak - 62].max() >= 0.75 * values[peak]:
            peak = peak - 65 + int(np.argmax(values[peak - 65:peak - 62]))
        mask = np.ones(len(values), bool)
        for centre in (peak, peak + 64):
            mask[max(0, centre - 3):centre + 4] = False
        contrast = values[peak] / max(1.0, values[mask].max())
        return self.lock_m + LTF_SETTLE + peak - 63 - 32, contrast


class Engine:
    def __init__(self, config=None):
        self.config = config or Config()

    def run(self, words_i, words_q):
        """Returns the hand-offs, the gain applied to each sample, and the history."""
        config = self.config
        self.history = []
        self.history_i = []
        self.history_q = []
        self.gains = []
        self.z = []
        self.dc_i = bitexact.DcRemover()
        self.dc_q = bitexact.DcRemover()
        self.agc = Agc(config)
        self.dsss = DsssEngine(config, self.history, self.gains)
        self.ofdm = OfdmEngine(config, self.z)
        self.mode = 0
        self.current = None
        self.handoffs = []
        self.low_windows = 0
        self.low_start = 0
        self.loss_total = 0
        self.loss_count = 0
        self.loss_first = 0
        self.restart_at = CLEAR_SAMPLES

        for index in range(len(words_i)):
            self.ingest(index, int(words_i[index]), int(words_q[index]))
            if index == self.restart_at:
                start = (index - START_BACKOFF) & ~1
                self.dsss.start(start)
                self.ofdm.start(start // 2)
            while self.dsss.active and self.dsss.needed_index() <= index:
                self.dsss_event(index, self.dsss.chip())
            if self.ofdm.active and index % 2 == 0:
                self.ofdm_event(index, self.ofdm.sample(len(self.z) - 1))
            self.arbitrate(index)

        if self.current is not None:
            self.handoffs.append(self.current)
        return self.handoffs, np.array(self.gains), self.history

    def ingest(self, index, word_i, word_q):
        config = self.config
        agc = self.agc
        change = agc.apply(index)
        restart = config.plateau_restart and change >= config.restart_codes
        if restart and self.ofdm.active and not self.ofdm.locked:
            self.ofdm.gain_changed(index)
        radio_gain = agc.gain
        if config.radio_delay:
            past = index - config.radio_delay
            radio_gain = self.gains[past] if past >= 0 else config.initial_gain
        y_i = self.dc_i.step(bitexact.radio_code(word_i, radio_gain))
        y_q = self.dc_q.step(bitexact.radio_code(word_q, radio_gain))
        self.history.append(complex(y_i, y_q))
        self.history_i.append(y_i)
        self.history_q.append(y_q)
        self.gains.append(agc.gain)
        if index % 2 == 0:
            self.z.append(complex(bitexact.decimate_at(self.history_i, index),
                                  bitexact.decimate_at(self.history_q, index)))
        power = y_i * y_i + y_q * y_q
        agc.add(index, power)
        self.loss_window(index, power)

    def loss_window(self, index, power):
        # Carrier loss has 40-sample windows of its own, free-running from the
        # decision, so that boundary restarts of the AGC's windows cannot hide it.
        if self.current is None:
            return
        if self.loss_count == 0:
            self.loss_first = index
        self.loss_total += power
        self.loss_count += 1
        if self.loss_count == 40:
            level = bitexact.window_log2(self.loss_total)
            self.loss_total = 0
            self.loss_count = 0
            self.window_closed(index, (self.loss_first, level))

    def window_closed(self, index, window):
        start, level = window
        if level >= self.config.loss_threshold:
            self.low_windows = 0
            return
        if self.low_windows == 0:
            self.low_start = start
        self.low_windows += 1
        if self.low_windows >= self.config.loss_windows:
            # carrier loss: end, clear and search again
            self.current.end_index = self.low_start
            self.handoffs.append(self.current)
            self.current = None
            self.mode = 0
            self.dsss.active = False
            self.ofdm.active = False
            self.low_windows = 0
            self.restart_at = index + CLEAR_SAMPLES
            self.agc.restart("coarse", 40, index + 1)

    def dsss_event(self, index, strobe):
        agc = self.agc
        if strobe is None or self.mode == 2:
            return
        if strobe in ("first", "boundary") and agc.state == "coarse":
            # The first symbols of a strong OFDM short training field can lift two metrics
            # over DSSS_THRESH while the coarse steps are still large, so a DSSS boundary
            # counts only after a window that kept the gain.
            if agc.steady:
                agc.restart("fine", 40, index + 1)
        elif agc.state in ("fine", "tracking") and agc.length == 40:
            agc.strobe(index)
        if strobe == "handoff":
            self.current.start_index = int(round(self.dsss.handoff_position))
            self.current.cfo_angle = self.dsss.cfo_angle
            self.current.cfo_code = cfo_code(self.dsss.cfo_angle)
            agc.state = "frozen"

    def ofdm_event(self, index, strobe):
        agc = self.agc
        if strobe == "first" and agc.state == "coarse" and self.mode == 0:
            agc.restart("fine", 32, index + 1)
        elif strobe == "boundary" and agc.state == "fine" and agc.length == 32:
            agc.strobe(index)
        elif strobe == "end" and agc.state == "fine" and agc.length == 32 and self.mode == 0:
            # The open window runs on to 40 samples, as in the coarse state.
            agc.state = "coarse"
            agc.length = 40
        elif strobe == "ltf":
            ofdm = self.ofdm
            literal, literal_contrast = ofdm.ltf_result(ofdm.ltf_literal)
            rotated, rotated_contrast = ofdm.ltf_result(ofdm.ltf_rotated)
            chosen = rotated if self.config.ltf_derotate else literal
            current = self.current
            current.ltf_index = 2 * chosen - 3
            current.ltf_literal_index = 2 * literal - 3
            current.ltf_contrast = rotated_contrast
            current.ltf_literal_contrast = literal_contrast
            current.start_index = current.ltf_index

    def arbitrate(self, index):
        dsss = self.dsss
        ofdm = self.ofdm
        dsss_hit = dsss.active and dsss.detected
        ofdm_hit = ofdm.active and ofdm.detected
        if self.mode != 0 or not (dsss_hit or ofdm_hit):
            if self.mode == 1 and self.current is not None:
                self.current.sym_positions = dsss.sym_positions
                self.current.freeze_symbol = dsss.freeze_symbol
            return
        pick = 1 if dsss_hit else 2
        if dsss_hit and ofdm_hit:
            dsss_ratio = dsss.metric / self.config.dsss_thresh
            ofdm_ratio = ofdm.metric / self.config.ofdm_thresh
            pick = 1 if dsss_ratio >= ofdm_ratio else 2
        self.mode = pick
        self.loss_total = 0
        self.loss_count = 0
        if pick == 1:
            dsss.lock()
            ofdm.active = False
            self.agc.restart("tracking", 40, index + 1)
            self.current = Handoff(1, index, dsss.metric)
        else:
            ofdm.lock(len(self.z) - 1)
            dsss.active = False
            self.agc.restart("frozen", 40, index + 1)
            angle = ofdm.cfo_angle
            self.current = Handoff(2, index, ofdm.metric, angle, cfo_code(angle))
