# Whetstone-SCRX reference model

import math
from collections import namedtuple

CHANNELS = 4
SLOTS = 8
FRAME_CYCLES = 8
BURST_SYMBOLS = 64
BURST_CYCLES = 512
BURST_BEATS = 32
DECISION_CUT = 16
INIT_CYCLES = 20
OUTPUT_DELAY = 32
PACKET_TYPE = 0x48
COUNT_RANGE = 1 << 16
PHASE_BITS = 24
DECISION_LEVEL = 32
HALFBAND = (3, 0, -25, 0, 150, 256, 150, 0, -25, 0, 3)

Stimulus = namedtuple("Stimulus", "rst_n cap_tvalid cap_tdata cfg_tvalid cfg_tlast cfg_tdata")
Expect = namedtuple("Expect", "compare cfg_tready out_tvalid out_tlast out_tdata out_tdest out_tid out_tuser")
Burst = namedtuple("Burst", "cycle channel slot fill beats")
Hop = namedtuple("Hop", "channel idle slot word mu count accepted")
ChannelState = namedtuple("ChannelState", "active slot word mu fill origin")
Event = namedtuple("Event", "cycle epoch burst channel action")
Result = namedtuple("Result", "expect bursts events")

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


SINE_TABLE = tuple(math.floor(511 * math.sin(2 * math.pi * (2 * k + 1) / 2048) + 0.5) for k in range(256))


def sine(index):
    quadrant = (index >> 8) & 3
    k = index & 255
    if quadrant == 0:
        return SINE_TABLE[k]
    if quadrant == 1:
        return SINE_TABLE[255 - k]
    if quadrant == 2:
        return -SINE_TABLE[k]
    return -SINE_TABLE[255 - k]


def nco(phase):
    index = (phase >> (PHASE_BITS - 10)) & 1023
    return sine((index + 256) & 1023), sine(index)


def mixer(sample, cosine, sine_value):
    a, b = sample
    real = a * cosine + b * sine_value
    imag = b * cosine - a * sine_value
    return sat(rnd(real, 7), 10), sat(rnd(imag, 7), 10)


def halfband(history):
    # history[k] is input 2m - k, newest first
    real = sum(h * x[0] for h, x in zip(HALFBAND, history) if h)
    imag = sum(h * x[1] for h, x in zip(HALFBAND, history) if h)
    return sat(rnd(real, 9), 10), sat(rnd(imag, 9), 10)


def tap_width(taps):
    return min(16, 32 // ((taps + 1) // 2))


def identity_bank(taps):
    unit = 1 << (tap_width(taps) - 2)
    main = (taps - 1) // 2
    bank = []
    for p in range(2):
        row = []
        for q in range(2):
            row.append([(unit, 0) if (p == q and k == main) else (0, 0) for k in range(taps)])
        bank.append(row)
    return bank


def equalizer_row(row, window, width):
    # row[q][k] are the taps h_pq, window[q][k] the samples s_q[k]
    real = 0
    imag = 0
    for taps, samples in zip(row, window):
        for (hr, hi), (sr, si) in zip(taps, samples):
            real += hr * sr - hi * si
            imag += hr * si + hi * sr
    return sat(rnd(real, width), 8), sat(rnd(imag, width), 8)


def slicer_error(y):
    decision = (DECISION_LEVEL if y[0] >= 0 else -DECISION_LEVEL,
                DECISION_LEVEL if y[1] >= 0 else -DECISION_LEVEL)
    return decision[0] - y[0], decision[1] - y[1]


def lms_row(row, window, y, mu, width):
    er, ei = slicer_error(y)
    new_row = []
    for taps, samples in zip(row, window):
        new_taps = []
        for (hr, hi), (sr, si) in zip(taps, samples):
            gr = er * sr + ei * si
            gi = ei * sr - er * si
            new_taps.append((sat(hr + rnd(gr, mu), width), sat(hi + rnd(gi, mu), width)))
        new_row.append(new_taps)
    return new_row


def pack_symbol(y0, y1):
    word = 0
    for shift, value in enumerate((y0[0], y0[1], y1[0], y1[1])):
        word |= (value & 0xFF) << (8 * shift)
    return word


def decode_packet(words, accepted):
    head, frequency, count = words
    return Hop(channel=head & 3,
               idle=(head >> 16) & 1,
               slot=(head >> 8) & 7,
               word=frequency & 0xFFFFFF,
               mu=(head >> 20) & 15,
               count=count & 0xFFFF,
               accepted=accepted)


class PacketReceiver:

    def __init__(self):
        self.words = []
        self.dropping = False

    def accept(self, data, last, t):
        """Take one accepted word and return a Hop when a good packet ends."""
        if self.dropping:
            if last:
                self.dropping = False
            return None

        self.words.append(data)
        if len(self.words) < 3:
            if last:
                self.words = []
            return None

        words = self.words
        self.words = []
        if not last:
            self.dropping = True
            return None
        if (words[0] >> 24) & 0xFF != PACKET_TYPE:
            return None
        return decode_packet(words, t)


class Epoch:
    """One stretch from a reset release to the next reset or the end of the run."""

    def __init__(self, release, end, leave_limit):
        self.release = release
        self.origin = release + INIT_CYCLES
        self.end = end
        self.leave_limit = leave_limit

    def cycle(self, t):
        return self.origin + t


class ScrxModel:

    def __init__(self, eq_taps=4):
        if not 3 <= eq_taps <= 6:
            raise ValueError("EQ_TAPS must be 3 to 6")
        self.taps = eq_taps
        self.width = tap_width(eq_taps)

    # reset epochs

    def find_epochs(self, stimulus):
        epochs = []
        first_low = None
        in_reset = False
        release = None
        for n, line in enumerate(stimulus):
            if not line.rst_n:
                if first_low is None:
                    first_low = n
                if not in_reset:
                    if release is not None:
                        epochs.append(Epoch(release, n, n))
                        release = None
                    in_reset = True
            elif in_reset:
                release = n
                in_reset = False
        if release is not None:
            epochs.append(Epoch(release, len(stimulus), len(stimulus) - 1))
        return first_low, epochs

    # configuration and hop control

    def control(self, stimulus, epoch, index, events):
        receiver = PacketReceiver()
        pending = [None] * CHANNELS
        decided = [None] * CHANNELS
        state = [ChannelState(False, 0, 0, 0, False, 0) for _ in range(CHANNELS)]
        boundaries = []
        for n in range(epoch.origin, epoch.end):
            t = n - epoch.origin

            # take the due hops out of the store at the cut
            if t % BURST_CYCLES == BURST_CYCLES - DECISION_CUT + 1:
                coming = (t + DECISION_CUT - 1) // BURST_CYCLES
                for c in range(CHANNELS):
                    hop = pending[c]
                    if hop is None or (BURST_SYMBOLS * coming - hop.count) % COUNT_RANGE >= COUNT_RANGE // 2:
                        continue
                    decided[c] = hop
                    pending[c] = None

            # decide pending hops at the boundary
            if t % BURST_CYCLES == 0:
                burst = t // BURST_CYCLES
                state = [s._replace(fill=False) for s in state]
                for c in range(CHANNELS):
                    hop = decided[c]
                    decided[c] = None
                    if hop is None:
                        continue
                    if hop.idle:
                        events.append(Event(n, index, burst, c, "idle" if state[c].active else "idle, already idle"))
                        state[c] = state[c]._replace(active=False)
                        continue
                    holder = [o for o in range(CHANNELS) if o != c and state[o].active and state[o].slot == hop.slot]
                    if holder:
                        action = "discarded, slot %d held by channel %d" % (hop.slot, holder[0])
                        events.append(Event(n, index, burst, c, action))
                        continue
                    state[c] = ChannelState(True, hop.slot, hop.word, hop.mu, True, t)
                    events.append(Event(n, index, burst, c, "applied, slot %d mu %d" % (hop.slot, hop.mu)))
                boundaries.append(list(state))

            # receive configuration
            line = stimulus[n]
            if line.cfg_tvalid:
                hop = receiver.accept(line.cfg_tdata & 0xFFFFFFFF, line.cfg_tlast, t)
                if hop is not None:
                    pending[hop.channel] = hop
        return boundaries

    # channel lanes

    def lane(self, capture, boundaries, channel, samples):
        """Run one lane ungated on the global timeline.

        The RTL gates an idle lane, which leaves stale samples in its filters. Every activation starts with a fill
        burst whose data is zero, and the first real symbol after it uses only mixer samples taken after the hop, so
        an ungated lane gives the same outputs.
        """
        mixed = [[], []]
        for t in range(samples):
            state = boundaries[t // BURST_CYCLES][channel]
            cosine, sine_value = nco((state.word * (t - state.origin)) % (1 << PHASE_BITS))
            for p in range(2):
                mixed[p].append(mixer(capture[t][p], cosine, sine_value))

        stage2 = []
        for p in range(2):
            stage1 = decimate(mixed[p])
            stage2.append(decimate(stage1))
        return stage2

    # equalizer, update and bursts

    def equalize(self, lanes, boundaries, frames):
        banks = [identity_bank(self.taps) for _ in range(SLOTS)]
        writes = {}
        words = [[0] * frames for _ in range(CHANNELS)]
        for f in range(frames):

            # apply the update written two symbols back
            for slot, p, row in writes.pop(f, []):
                banks[slot][p] = row

            states = boundaries[f // BURST_SYMBOLS]
            for c in range(CHANNELS):
                state = states[c]
                if not state.active or state.fill:
                    continue
                window = [[sample_at(lanes[c][q], 2 * f - 3 - k) for k in range(self.taps)] for q in range(2)]
                bank = banks[state.slot]
                rows = [equalizer_row(bank[p], window, self.width) for p in range(2)]
                words[c][f] = pack_symbol(rows[0], rows[1])
                if (f + c) % 4 == 0:
                    for p in range(2):
                        new_row = lms_row(bank[p], window, rows[p], state.mu, self.width)
                        writes.setdefault(f + 2, []).append((state.slot, p, new_row))
        return words

    def run(self, stimulus):
        stimulus = [Stimulus(*line) for line in stimulus]
        length = len(stimulus)
        first_low, epochs = self.find_epochs(stimulus)
        outputs = [None] * length
        ready = [0] * length
        bursts = []
        events = []

        for index, epoch in enumerate(epochs):
            boundaries = self.control(stimulus, epoch, index, events)
            for n in range(epoch.origin, min(epoch.end + 1, length)):
                ready[n] = 1

            # find the bursts that start to leave before the epoch ends
            last_burst = -1
            while epoch.cycle(BURST_CYCLES * (last_burst + 2) + OUTPUT_DELAY) <= epoch.leave_limit:
                last_burst += 1
            if last_burst < 0:
                continue
            frames = BURST_SYMBOLS * (last_burst + 1)
            samples = FRAME_CYCLES * frames

            capture = []
            for t in range(samples):
                line = stimulus[epoch.cycle(t)]
                data = line.cap_tdata if line.cap_tvalid else 0
                capture.append(((signed(data, 8), signed(data >> 8, 8)),
                                (signed(data >> 16, 8), signed(data >> 24, 8))))
            active = [any(b[c].active for b in boundaries[:last_burst + 1]) for c in range(CHANNELS)]
            lanes = [self.lane(capture, boundaries, c, samples) if active[c] else None for c in range(CHANNELS)]
            words = self.equalize(lanes, boundaries, frames)

            # schedule the beats
            for burst in range(last_burst + 1):
                senders = [c for c in range(CHANNELS) if boundaries[burst][c].active]
                for j, c in enumerate(senders):
                    state = boundaries[burst][c]
                    start = epoch.cycle(BURST_CYCLES * (burst + 1) + OUTPUT_DELAY + BURST_BEATS * j)
                    left = 0
                    for k in range(BURST_BEATS):
                        n = start + k
                        if n > epoch.leave_limit:
                            break
                        if state.fill:
                            data = 0
                        else:
                            f = BURST_SYMBOLS * burst + 2 * k
                            data = words[c][f] | (words[c][f + 1] << 32)
                        outputs[n] = (1, int(k == BURST_BEATS - 1), data, state.slot, c, int(state.fill))
                        left += 1
                    bursts.append(Burst(start, c, state.slot, int(state.fill), left))

        expect = []
        for n in range(length):
            compare = int(first_low is not None and n >= first_low + 1)
            beat = outputs[n] or (0, 0, 0, 0, 0, 0)
            expect.append(Expect(compare, ready[n], *beat))
        return Result(expect, bursts, events)


def decimate(signal):
    out = []
    zero = (0, 0)
    for m in range((len(signal) + 1) // 2):
        history = [signal[2 * m - k] if 2 * m - k >= 0 else zero for k in range(len(HALFBAND))]
        out.append(halfband(history))
    return out


def sample_at(samples, index):
    if index < 0:
        return (0, 0)
    return samples[index]


def simulate(stimulus, eq_taps=4):
    """Return the expected output of every bench cycle."""
    return ScrxModel(eq_taps).run(stimulus).expect


def burst_list(stimulus, eq_taps=4):
    """Return every burst that starts to leave, as (first beat cycle, channel, slot, fill, beats sent)."""
    return ScrxModel(eq_taps).run(stimulus).bursts
