"""Lane training cases for the top-level testbench, and the eye that each
lane's training must find.

Usage: python3 -m scanmodel.training <case> <directory>
       python3 -m scanmodel.training --list
"""
import math
import os
import random
import sys
from dataclasses import dataclass

from . import cases as casesmod
from . import codec
from . import query as querymod
from . import records
from .cases import (COUNTER_BASE, PORTS, REGISTER_SNAPSHOT, REGISTER_STATUS, Port, full_ports, plain_port,
                    write_case)
from .storage import split_stream

SETTINGS = 128
START_SETTINGS = (64, 48, 80, 96, 112)
STEP_PS = 25.0
BIT_PS = 2000.0
JITTER_PS = 300
LANE_TRAINING = 0x0180
RETRAINS = 8

# Code of a control reset in the training log, beside the RESET bits
CONTROL_RESET = 0x40

# No setting may sample closer than this to an edge of the jitter band, so
# that the ppm offsets of the port clocks (0.4 ps over the range) and the
# rounding of the delay model cannot move a setting across an eye edge.
EDGE_MARGIN_PS = 5.0


def passes(skew_ps, jitter_ps, step_ps, setting, bit_ps=BIT_PS):
    """A setting passes when no transition comes within the jitter of a
    sampling edge. Both capture styles sample on both edges of the forwarded
    clock, so the transitions sit at skew plus delay after an edge, modulo
    a bit."""
    phase = (skew_ps + setting * step_ps) % bit_ps
    return jitter_ps < phase < bit_ps - jitter_ps


def edge_distance(skew_ps, jitter_ps, step_ps, bit_ps=BIT_PS):
    """Closest that any setting comes to an edge of the eye, in ps."""
    distance = bit_ps
    for setting in range(SETTINGS):
        phase = (skew_ps + setting * step_ps) % bit_ps
        distance = min(distance, abs(phase - jitter_ps), abs(phase - (bit_ps - jitter_ps)))
    return distance


@dataclass
class Eye:
    start: int
    low: int
    high: int
    middle: float    # middle of the passing part of the range, in steps
    span: float      # length of that part, in steps

    @property
    def delay(self):
        return (self.low + self.high) // 2

    @property
    def width(self):
        return self.high - self.low + 1

    @property
    def low_end(self):
        return self.low == 0

    @property
    def high_end(self):
        return self.high == SETTINGS - 1

    @property
    def word(self):
        return (1 << 31 | self.high_end << 17 | self.low_end << 16 | self.width << 8 | self.delay)


def eye(skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS, bit_ps=BIT_PS, start=None):
    """The eye that the search of the specification finds: the first start
    setting that passes, the passing settings around it, and the middle and
    length of the same eye taken as a continuous interval within the range.
    A lane that started over begins at another start setting, which can be
    given."""
    if start is None:
        start = next((s for s in START_SETTINGS if passes(skew_ps, jitter_ps, step_ps, s, bit_ps)), None)
    if start is None or not passes(skew_ps, jitter_ps, step_ps, start, bit_ps):
        raise ValueError(f"no start setting passes at a skew of {skew_ps} ps")
    low = start
    while low > 0 and passes(skew_ps, jitter_ps, step_ps, low - 1, bit_ps):
        low -= 1
    high = start
    while high < SETTINGS - 1 and passes(skew_ps, jitter_ps, step_ps, high + 1, bit_ps):
        high += 1

    # The open interval of delays whose phase lies between the jitter bands
    bit = math.floor((skew_ps + start * step_ps - jitter_ps) / bit_ps)
    first = (bit * bit_ps + jitter_ps - skew_ps) / step_ps
    last = ((bit + 1) * bit_ps - jitter_ps - skew_ps) / step_ps
    first, last = max(first, 0.0), min(last, SETTINGS - 1.0)
    return Eye(start, low, high, (first + last) / 2, last - first)


# Search timing, from the specification's window ends and counts. A coarse
# judgment takes at most 66 cycles of 8 ns and a fine one 86 (the window to
# cycle 61 or 81, the outcome and the next move), a hunt at most 60 and a
# step one MOVE pulse of 2 cycles. The earliest ends take symbols of 20 ns
# less one cycle, the 8 skipped symbols after a move, the first judged
# symbol for a failure, and the 4 cycles that record the outcome and start
# the next move.
CYCLE_NS = 8.0
SYMBOL_NS = 20.0
SKIP_NS = 8 * SYMBOL_NS
COARSE_SYMBOLS, FINE_SYMBOLS = 16, 24
COARSE_NS = 66 * CYCLE_NS
FINE_NS = 86 * CYCLE_NS
DECIDE_NS = 4 * CYCLE_NS
MOVE_NS = 2 * CYCLE_NS
HUNT_EARLIEST_NS = 20 * CYCLE_NS
HUNT_NS = 60 * CYCLE_NS

# A disturbance at the pins reaches the judgment through 43 ns of pipeline
# on ports 0 and 1 and 111 ns on ports 2 and 3, and a comma off the boundary
# is reported with the next symbol
PIPELINE_NS = (43.0, 43.0, 111.0, 111.0)

# A lane that starts over at the start setting after S moves at most 128
# steps more between its start settings
START_AFTER_NS = 128 * MOVE_NS

# A data frame lengthens one wait of a lane by its own slots, the idle slot
# after it, an /A/, a sync frame next to it and 3 slots of lane skew
FRAME_WAIT_NS = (1 + 1 + 7 + 3) * SYMBOL_NS

# After the training the port aligns on an /A/ within 128 slots, with 3
# slots of lane skew and 2 cycles of deskew
ALIGN_NS = 128 * SYMBOL_NS + 3 * SYMBOL_NS + 2 * CYCLE_NS


def frame_wait_ns(began, ended):
    return ended - began + FRAME_WAIT_NS


# A port that loses its alignment is taken down by its link monitor 1 us
# later and held in reset for 16 control cycles. status_led rises at least
# 85 ns after the aligning /A/. For its fall after a failing symbol on ports
# 0 and 1 we take the stages of its rise (at most 139.2 ns) and 2 clk_rx
# more for the deskew to restart.
MONITOR_NS = 1000.0
PORT_RESET_NS = 16 * 20.0
RISE_EARLIEST_NS = 85.0
FALL_LATEST_NS = 139.2 + 2 * CYCLE_NS

# wait_frames looks at the frame counts every 100 ns, and a reset write is
# one SPI word with its gap
FRAMES_POLL_NS = 100.0
RESET_WRITE_NS = (1 + 2 + 4) * 8 * casesmod.SPI_BIT_NS + casesmod.SPI_GAP_NS


def lane_symbols_of(frame, lane):
    """(byte, k) of one lane from the /S/ of a frame to its /T/"""
    return ([(codec.K27_7, True)] + [(word >> 8 * lane & 0xFF, False) for word in frame.words()]
            + [(codec.K29_7, True)])


def slip_error(before, after, bits=1):
    """Index in after of the first symbol that the lane, delayed by bits,
    shows as no code word under either running disparity, or None. before
    holds the symbols from the /S/ of the frame that the slip cuts up to
    the last one sent, and the sender may start it in either disparity.
    The later index of the two counts."""
    found = []
    for start in (-1, 1):
        rd = start
        codes = []
        for byte, k in before + after:
            code, rd = codec.encode_symbol(byte, k, rd)
            codes.append(code)
        previous = len(before) - 1
        index = None
        for j, code in enumerate(codes[len(before):]):
            held = codes[previous + j] >> (10 - bits)
            window = held | (code << bits) & 0x3FF
            if codec.decode_symbol(window, -1)[3] == "code":
                index = j
                break
        if index is None:
            return None
        found.append(index)
    return max(found)


def reset_after_slip(frames, frame, slot, skews, bits=1):
    """Wait from a wait_frames of frame frames, which the slipping port is
    the last to meet, to the write of a data-path reset that finds the port
    down and takes hold before the port can be up again. The slip comes at
    slot of frame, and the middle of the window is taken."""
    error = slip_error(lane_symbols_of(frames[frame], 1)[:slot], lane_symbols_of(frames[frame + 1], 1), bits)
    if error is None:
        raise ValueError(f"frame {frame + 1} shows no code error after a slip of {bits} bits")
    slip_early, slip_late = slot * SYMBOL_NS - FRAMES_POLL_NS, slot * SYMBOL_NS
    fallen = slip_late + (error + 1) * SYMBOL_NS + FALL_LATEST_NS
    risen = slip_early + MONITOR_NS + PORT_RESET_NS + port_earliest(skews) + RISE_EARLIEST_NS
    latest = risen - RESET_WRITE_NS
    if latest <= fallen:
        raise ValueError(f"no time to write the reset: port down by {fallen:.0f} ns, "
                         f"the write must begin by {latest:.0f} ns")
    return round((fallen + latest) / 2 / 100) * 100


@dataclass
class Judgment:
    setting: int
    fine: bool
    passed: bool
    confirm: int       # setting judged next if this one fails, None where none is
    at_start: bool     # a failure here moves the lane on from its start setting
    earliest: float    # end, ns after the training began
    latest: float


class Search:
    """The search of one lane from its release in a clean channel, judgment
    by judgment, with the earliest and latest time at which each ends."""

    def __init__(self, skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS):
        self.passes = lambda setting: passes(skew_ps, jitter_ps, step_ps, setting)
        self.judgments = []
        self.setting = START_SETTINGS[0]
        self.earliest, self.latest = HUNT_EARLIEST_NS, HUNT_NS
        self.moved = False

        # Step 1
        self.start = None
        for index, setting in enumerate(START_SETTINGS):
            if index:
                self.earliest += HUNT_EARLIEST_NS
                self.latest += HUNT_NS
            self.move_to(setting)
            self.moved = False
            if self.judge(setting, False, None, at_start=self.passes(setting)):
                self.start = setting
                break
        if self.start is None:
            raise ValueError(f"no start setting passes at a skew of {skew_ps} ps")

        # Steps 2 and 3
        self.low = self.side(-1)
        self.move_to(self.start)
        self.high = self.side(1)

        # Step 4
        centre = (self.low + self.high) // 2
        self.move_to(centre)
        self.judge(centre, True, None, at_start=centre == self.start)

    def move_to(self, setting):
        steps = abs(setting - self.setting)
        self.earliest += steps * MOVE_NS
        self.latest += steps * MOVE_NS
        self.moved = self.moved or steps > 0
        self.setting = setting

    def judge(self, setting, fine, confirm, at_start):
        passed = self.passes(setting)
        skip = SKIP_NS if self.moved else 0.0
        symbols = (FINE_SYMBOLS if fine else COARSE_SYMBOLS) if passed else 1
        self.earliest += skip + symbols * SYMBOL_NS - CYCLE_NS + DECIDE_NS
        self.latest += FINE_NS if fine else COARSE_NS
        self.moved = False
        self.judgments.append(Judgment(setting, fine, passed, confirm, at_start, self.earliest, self.latest))
        return passed

    def confirming(self, direction, last):
        """8 steps into the eye from the last passing setting, or S if that
        is nearer"""
        return max(last - 8, self.start) if direction > 0 else min(last + 8, self.start)

    def side(self, direction):
        end = SETTINGS - 1 if direction > 0 else 0
        last = self.start
        failed = None
        while last != end:
            setting = min(last + 8, end) if direction > 0 else max(last - 8, end)
            confirm = self.confirming(direction, last)
            self.move_to(setting)
            if not self.judge(setting, False, confirm, confirm == self.start):
                failed = setting
                break
            last = setting
        if failed is None:
            return last
        self.confirm(confirm)
        self.recheck(failed)
        setting = last + direction
        while setting != failed:
            confirm = self.confirming(direction, last)
            self.move_to(setting)
            if not self.judge(setting, True, confirm, confirm == self.start):
                self.confirm(confirm)
                self.recheck(setting)
                break
            last = setting
            setting += direction
        return last

    def confirm(self, setting):
        self.move_to(setting)
        self.judge(setting, True, None, setting == self.start)

    def recheck(self, setting):
        """a failure counts as an edge once it fails again after its
        passing confirmation"""
        self.move_to(setting)
        self.judge(setting, True, None, False)

    def hit(self, time_ns, allowance=0.0):
        """Judgments that a disturbance at time_ns after the release can fail:
        the next one to end after it, within the bounds of both ends and
        the allowance for the pipeline from the pins"""
        earlier = 0.0
        found = []
        for judgment in self.judgments:
            if earlier - allowance <= time_ns <= judgment.latest + allowance:
                found.append(judgment)
            earlier = judgment.earliest
        return found

    def stretch(self, allowance=0.0):
        """Longest time from a disturbance to the end of the judgment after
        which the lane starts over: the judgment in progress, and the
        confirming judgment that follows it"""
        longest, earlier = 0.0, 0.0
        for judgment in self.judgments:
            span = judgment.latest - earlier
            if judgment.confirm is not None:
                span += abs(judgment.confirm - judgment.setting) * MOVE_NS + FINE_NS
            longest = max(longest, span)
            earlier = judgment.latest
        return longest + allowance


def port_latest(skews, jitter_ps=JITTER_PS, step_ps=STEP_PS):
    """Latest end of a port's training after the release without data
    frames, from the counts of its slowest lane"""
    return max(Search(skew, jitter_ps, step_ps).latest for skew in skews)


def port_earliest(skews, jitter_ps=JITTER_PS, step_ps=STEP_PS):
    return max(Search(skew, jitter_ps, step_ps).earliest for skew in skews)


def restart_stretch(skews, port, jitter_ps=JITTER_PS, step_ps=STEP_PS):
    """Longest time from a disturbance of the port to the restart it leads
    to, with the moves to the start setting after S"""
    allowance = PIPELINE_NS[port] + SYMBOL_NS
    return max(Search(skew, jitter_ps, step_ps).stretch(allowance) for skew in skews) + START_AFTER_NS


def start_after(skew_ps, jitter_ps, step_ps, start):
    """The start setting that a lane takes when it begins at the one after
    start: the next one in the order that passes, or, once every one has
    failed, the first from 64 again."""
    index = START_SETTINGS.index(start)
    for setting in START_SETTINGS[index + 1:] + START_SETTINGS[:index + 1]:
        if passes(skew_ps, jitter_ps, step_ps, setting):
            return setting
    return start


def restart_starts(skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS, disturbed_ns=None, allowance=0.0):
    """Start settings that a lane may be trained from after one disturbance
    at disturbed_ns after its training began. A lane that starts over begins
    again at 64, so the first start setting that passes is taken again,
    unless the disturbance can have failed a judgment at that setting, or
    one whose confirming judgment is made there. Then the next start setting
    that passes will do as well. Also returns the judgments it can have
    failed."""
    search = Search(skew_ps, jitter_ps, step_ps)
    starts = [search.start]
    if disturbed_ns is None:
        return starts, []
    hit = search.hit(disturbed_ns, allowance)
    if any(j.at_start for j in hit):
        after = start_after(skew_ps, jitter_ps, step_ps, search.start)
        if after != search.start:
            starts.append(after)
    return starts, hit


def eye_pieces(skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS, bit_ps=BIT_PS):
    """(lowest, highest) passing setting of every bit's eye inside the range"""
    pieces = []
    for bit in range(-2, math.ceil(SETTINGS * step_ps / bit_ps) + 2):
        inside = [s for s in range(SETTINGS)
                  if bit * bit_ps + jitter_ps < skew_ps + s * step_ps < (bit + 1) * bit_ps - jitter_ps]
        if inside:
            pieces.append((inside[0], inside[-1]))
    return pieces


def whole_eye_in_range(skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS, bit_ps=BIT_PS):
    return any(0 < low and high < SETTINGS - 1 for low, high in eye_pieces(skew_ps, jitter_ps, step_ps, bit_ps))


def eye_faults(word, skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS):
    """A word at an end of the range fails where the range holds a whole eye"""
    if word >> 16 & 3 and whole_eye_in_range(skew_ps, jitter_ps, step_ps):
        return ["trained on an eye that an end of the range cuts, where the range holds a whole one"]
    return []


def judge_word(word, skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS, starts=(None,)):
    """Mismatch texts of one LANE_TRAINING word against the eye of its skew,
    and that eye. The trained delay must lie within one step of the eye's
    middle and the width within one step of its length, and the flags must
    be exact. The eye is that of the first start setting that passes, or
    that of one of the start settings given."""
    judged = [(judge_eye(word, found), found)
              for found in (eye(skew_ps, jitter_ps, step_ps, start=s) for s in starts)]
    return min(judged, key=lambda item: len(item[0]))


def judge_eye(word, expected):
    delay, width = word & 0x7F, word >> 8 & 0xFF
    faults = []
    if not word >> 31 & 1:
        faults.append("not trained")
    if abs(delay - expected.middle) > 1.0:
        faults.append(f"delay {delay}, eye middle {expected.middle:.2f}")
    if abs(width - expected.span) > 1.0:
        faults.append(f"width {width}, eye {expected.span:.2f} steps")
    if (word >> 16 & 1) != expected.low_end or (word >> 17 & 1) != expected.high_end:
        faults.append(f"ends {word >> 16 & 1}{word >> 17 & 1}, expected "
                      f"{int(expected.low_end)}{int(expected.high_end)}")
    return faults


# Cases

def spread_skews(seed, extremes=(-800, -760, 760, 800), low=-650, high=650):
    """Sixteen lane skews over most of a bit: one of the extremes on every
    port, so that no fixed setting samples every lane, and twelve spread
    between. Each is moved to the middle between two settings, away from
    the eye edges."""
    rng = random.Random(seed)
    middle = [round(low + (high - low) * i / 11) for i in range(12)]
    rng.shuffle(middle)
    skews = {}
    for p in range(PORTS):
        lanes = [extremes[p]] + middle[3 * p:3 * p + 3]
        rng.shuffle(lanes)
        for k, value in enumerate(lanes):
            skews[p, k] = centred(value)
    return skews


def centred(skew_ps, jitter_ps=JITTER_PS, step_ps=STEP_PS):
    """The skew nearest to skew_ps that keeps every setting clear of the eye
    edges. At a step of 12.5 ps no setting can be more than 6.25 ps away."""
    for offset in sorted(range(-12, 13), key=abs):
        if edge_distance(skew_ps + offset, jitter_ps, step_ps) >= min(EDGE_MARGIN_PS + 2, step_ps / 2 - 2):
            return skew_ps + offset
    raise ValueError(f"no skew near {skew_ps} ps keeps clear of the eye edges")


def edge_margins(skew_ps):
    """How far the skew can move down and up, in ps, before the trained
    delay meets an edge of its eye, which may lie beyond the range."""
    found = eye(skew_ps)
    bit = math.floor((skew_ps + found.start * STEP_PS - JITTER_PS) / BIT_PS)
    sample = skew_ps + found.delay * STEP_PS
    return sample - (bit * BIT_PS + JITTER_PS), (bit + 1) * BIT_PS - JITTER_PS - sample


@dataclass
class Training:
    skews: dict
    drifts: list = ()            # (port, lane, after frames, ps, ns)
    in_training: dict = None     # port to disturbances that must begin while it trains
    reset_checks: list = ()      # (reset bits, mask of ports that must be training)
    jitter_ps: int = JITTER_PS
    step_ps: float = STEP_PS
    events: dict = None          # port to extra event lines


def retrain_reads(counts):
    """retrains is copied by SNAPSHOT like every other counter"""
    return [("register", REGISTER_SNAPSHOT, 1)] + [
        ("read", COUNTER_BASE + 16 * p + RETRAINS, counts[p], 0xFFFFFFFF) for p in sorted(counts)]


def finish(steps, counts=None):
    """After every frame is sent and the last training is over, the
    training words and the retrain counts."""
    tail = [("wait_frames", 1 << 30), ("wait", 100000),
            ("read", REGISTER_STATUS, 0xF, 0xF), ("record", LANE_TRAINING, 16)]
    return steps + tail + (retrain_reads(counts) if counts else [])


def opening():
    return [("tables", 0), ("commit", 0), ("refused", 0)]


def build(name):
    orders = querymod.from_dict(casesmod.ORDERS)
    case = {"queries": [orders], "ports": {}, "switch": None, "credit": [(0, 0x7FFFFFFF)],
            "tail_ns": 20000, "allow_cut": False, "tx_reset": None, "script": None,
            "retrain_limit_us": 100}

    if name == "training_skew":
        # Every lane its own skew, full traffic on every port
        training = Training(spread_skews(300))
        case["ports"] = full_ports(310, range(PORTS), 240)
        case["script"] = finish(opening() + [("start",)], dict.fromkeys(range(PORTS), 0))
    elif name == "training_live_frames":
        # The channel of training_skew. Ports 0 and 1 send through their
        # trainings as credit allows, and stop their clocks in mid-frame at
        # LIVE_STOPS, while ports 2 and 3 run as usual.
        training = Training(spread_skews(300))
        case["ports"] = full_ports(470, range(PORTS), 400)
        for p, (frame, slot) in LIVE_STOPS.items():
            case["ports"][p].live = True
            case["ports"][p].stops = {frame: (slot, 3000)}
        case["script"] = finish(opening() + [("start",)], {0: 1, 1: 1, 2: 0, 3: 0})
    elif name == "training_live_reset":
        # The channel of training_skew and full frames on every port. Ports 1
        # and 2, one of each capture style, send through their trainings, and
        # the data path is reset under traffic, so they send frames into the
        # training that follows while ports 0 and 3 wait for status_led.
        training = Training(spread_skews(300))
        case["ports"] = full_ports(480, range(PORTS), 300)
        for p in LIVE_RESET_PORTS:
            case["ports"][p].live = True
        case["allow_cut"] = True
        case["script"] = finish(opening() + [("start",), ("wait_frames", LIVE_RESET_FRAME),
                                             ("reset", 1, 2000, casesmod.RESUME_FRAMES), ("wait", 30000),
                                             ("counters",)])
    elif name == "training_live_port_reset":
        # Ports 1 and 2 send through their trainings, and each is reset
        # alone by RESET while it carries frames and the other ports run on.
        # The counters of every port are read after each reset.
        training = Training(spread_skews(300))
        case["ports"] = full_ports(500, range(PORTS), 560)
        for p in LIVE_RESET_PORTS:
            case["ports"][p].live = True
        script = opening() + [("start",)]
        for p, frame in PORT_RESETS.items():
            script += [("wait_frames", frame), ("reset", 2 << p, 2000), ("counters",)]
        case["script"] = finish(script, {0: 0, 1: 1, 2: 1, 3: 0})
    elif name == "training_live_retrain_reset":
        # Port 1 slips lane 1 in the frame after RETRAIN_RESET_FRAME and port
        # 2 stops its clock in that frame, and both send through the retrain
        # that follows. The slip comes later because the link monitor resets
        # the port 1 us after it, where a stop keeps the port in reset for
        # its 3 us. The data path is reset while they train, and the other
        # ports are up and carry traffic.
        training = Training(spread_skews(300), reset_checks=[(0x01, 0x6)])
        case["ports"] = full_ports(510, range(PORTS), 360)
        for p in LIVE_RESET_PORTS:
            case["ports"][p].live = True
        case["ports"][1].slips = {RETRAIN_RESET_FRAME + 1: (60, 1)}
        case["ports"][2].stops = {RETRAIN_RESET_FRAME: (100, 3000)}
        case["allow_cut"] = True
        case["script"] = finish(opening() + [("start",), ("wait_frames", RETRAIN_RESET_FRAME), ("wait", 4000),
                                             ("reset", 1, 2000, casesmod.RESUME_FRAMES), ("wait", 30000),
                                             ("counters",)])
    elif name == "training_live_retrain_reset_down":
        # Port 1 slips lane 1 in mid-frame as in training_live_retrain_reset,
        # and the data-path reset is written once the port must be down and
        # takes hold before it can have trained again. Port 1 pauses before
        # the frame ahead of the slip, so that the script's wait_frames ends
        # with that frame and the slip follows it at a known time. Port 2
        # sends through its trainings without a disturbance, because the
        # script can place only one port's frames.
        training = Training(spread_skews(300), reset_checks=[(0x01, 0x2)])
        case["ports"] = full_ports(540, range(PORTS), 560)
        for p in LIVE_RESET_PORTS:
            case["ports"][p].live = True
        slipping = case["ports"][1]
        slipping.pauses = {DOWN_SLIP_FRAME - 1: DOWN_PAUSE_NS}
        slipping.slips = {DOWN_SLIP_FRAME: (DOWN_SLIP_SLOT, 1)}
        wait = reset_after_slip(slipping.frames, DOWN_SLIP_FRAME, DOWN_SLIP_SLOT,
                                [training.skews[1, k] for k in range(4)])
        case["allow_cut"] = True
        case["script"] = finish(opening() + [("start",), ("wait_frames", DOWN_SLIP_FRAME), ("wait", wait),
                                             ("reset", 1, 2000, DOWN_RESUME_FRAMES), ("wait", 30000),
                                             ("counters",)])
    elif name == "training_live_disturbed":
        # The retrains of training_live_frames on ports 0 and 1, each
        # disturbed while it carries frames: a 3 us clock stop that the link
        # monitor sees on port 0 and a slip of lane 1 by one bit on port 1.
        # Port 2 stops its clock for 0.5 us, too short for the monitor,
        # during the retrain after a stop in frame 60.
        training = Training(spread_skews(300), in_training={0: 1, 1: 1, 2: 1})
        case["ports"] = full_ports(470, range(PORTS), 400)
        for p, (frame, slot) in LIVE_STOPS.items():
            case["ports"][p].live = True
            case["ports"][p].stops = {frame: (slot, 3000)}
        case["ports"][2].live = True
        case["ports"][2].stops = {60: (100, 3000)}
        training.events = {0: ["train_stop 30 6000 3000"], 1: ["train_slip 45 6000 1"],
                           2: ["train_stop 60 6000 500"]}
        case["script"] = finish(opening() + [("start",)], {0: 1, 1: 1, 2: 1, 3: 0})
    elif name == "training_live_counters":
        # Ports 0 and 3 send through their trainings and stop their clocks
        # for 3 us in frames 100 and 205. The counters of every port are read
        # under traffic before the first stop, after each stop and once more
        # before the end.
        training = Training(spread_skews(300))
        case["ports"] = full_ports(520, range(PORTS), 900)
        for p, frame in COUNTER_STOPS.items():
            case["ports"][p].live = True
            case["ports"][p].stops = {frame: (100, 3000)}
        script = opening() + [("start",), ("wait_frames", 20), ("counters",)]
        for frame in sorted(COUNTER_STOPS.values()) + [300]:
            script += [("wait_frames", frame), ("counters",)]
        case["script"] = finish(script, {0: 1, 1: 0, 2: 0, 3: 1})
    elif name in ("training_step_half", "training_step_double"):
        # The same spread with a DELAYF step of half and twice the assumed
        # one. At 12.5 ps the range is shorter than a bit, and at 50 ps it
        # holds three.
        step = STEP_PS / 2 if name == "training_step_half" else STEP_PS * 2
        seed = 400 if name == "training_step_half" else 410
        skews = {lane: centred(skew, step_ps=step) for lane, skew in spread_skews(seed).items()}
        training = Training(skews, step_ps=step)
        case["ports"] = full_ports(seed + 5, range(PORTS), 120)
        case["script"] = finish(opening() + [("start",)], dict.fromkeys(range(PORTS), 0))
    elif name == "training_drift":
        # Every lane drifts during the traffic by at most 60% of what its
        # trained delay leaves to the nearer edge, which must cost nothing.
        # Lane 2 of port 2 drifts toward its nearer edge, and then moves on
        # in 3 us to the middle of the jitter band past that edge while its
        # sender idles before DRIFT_FRAME, so the port must retrain there.
        skews = spread_skews(320)
        rng = random.Random(321)
        drifts = []
        for (p, k), skew in sorted(skews.items()):
            down, up = edge_margins(skew)
            sign = rng.choice((-1, 1)) if (p, k) != JUMP_LANE else (1 if up < down else -1)
            amount = int(0.6 * min(down, up) / STEP_PS) * round(STEP_PS)
            drifts.append((p, k, 1, sign * amount, DRIFT_NS))

        down, up = edge_margins(skews[JUMP_LANE])
        slow = drifts[4 * JUMP_LANE[0] + JUMP_LANE[1]][3]
        jump = round((min(down, up) + JITTER_PS) / STEP_PS) * round(STEP_PS) - abs(slow)
        drifts.append((*JUMP_LANE, DRIFT_FRAME, jump if slow > 0 else -jump, 3000))
        training = Training(skews, drifts)
        case["ports"] = full_ports(330, range(PORTS), 1500)
        case["ports"][2].resets = {DRIFT_FRAME}
        case["ports"][2].keep = {DRIFT_FRAME: "aligned"}
        counts = {0: 0, 1: 0, 2: 1, 3: 0}
        case["script"] = finish(opening() + [("start",), ("wait_frames", 1), ("read", REGISTER_STATUS, 0xF, 0xF),
                                             ("record", LANE_TRAINING, 16)], counts)
    elif name == "training_clock_stop":
        # Ports 0 and 1 stop their clocks during the first training, for 3 us
        # (seen by the link monitor) and 0.5 us (not seen). Ports 2 and 3 go
        # down at frame 30, by a stop before the /S/ and by one in mid-frame,
        # and stop again while they train.
        training = Training(spread_skews(340), in_training={0: 1, 1: 1, 2: 1, 3: 1})
        case["ports"] = full_ports(350, range(PORTS), 120)
        case["ports"][2].stops = {30: (0, 3000)}
        case["ports"][3].stops = {30: (60, 3000)}
        for p in (2, 3):
            case["ports"][p].pauses = {30: 1000}
        training.events = {0: ["train_stop 0 6000 3000"], 1: ["train_stop 0 6000 500"],
                           2: ["train_stop 30 5000 3000"], 3: ["train_stop 30 8000 500"]}
        case["script"] = finish(opening() + [("start",)], {0: 0, 1: 0, 2: 1, 3: 1})
    elif name == "training_lane_slip":
        # Slips of lane 1 during the first training on ports 0 and 1, and on
        # ports 2 and 3 during the retrain after a clock stop in mid-frame
        # and before a frame. A slip while the port idles would not do,
        # because a trained port finds its commas again within a microsecond
        # and does not retrain.
        training = Training(spread_skews(360), in_training={0: 1, 1: 1, 2: 1, 3: 1})
        case["ports"] = full_ports(370, range(PORTS), 120)
        case["ports"][2].stops = {30: (60, 3000)}
        case["ports"][3].stops = {30: (0, 3000)}
        for p in (2, 3):
            case["ports"][p].pauses = {30: 1000}
        training.events = {0: ["train_slip 0 6000 1"], 1: ["train_slip 0 9000 3"],
                           2: ["train_slip 30 6000 2"], 3: ["train_slip 30 7000 1"]}
        case["script"] = finish(opening() + [("start",)], {0: 0, 1: 0, 2: 1, 3: 1})
    elif name == "training_resets":
        # A reset of each domain while a port trains: port 1 alone during its
        # first training, the transmit side during the training after that,
        # the data path while port 2 trains after a reset of its own, and the
        # control domain while every port trains after the data-path reset.
        # Port 2 carries no frames, and the other senders wait at RESET_FRAME
        # while the card drains, so the data-path reset loses only the
        # records still open there.
        training = Training(spread_skews(380),
                            reset_checks=[(0x04, 0x2), (0x20, 0x2), (0x08, 0x0), (0x01, 0x4), (CONTROL_RESET, 0xF)],
                            in_training={1: 1, 2: 1})
        case["ports"] = {p: Port(plain_port(390 + p, 260, short=False), pauses={RESET_FRAME: 200000})
                         for p in (0, 1, 3)}
        case["ports"][2] = Port([])
        case["allow_cut"] = True
        case["script"] = finish(opening() + [
            ("start",), ("reset", 0x04, 2000), ("reset", 0x20, 2000),
            ("wait_frames", RESET_FRAME), ("wait", 30000), ("reset", 0x08, 2000),
            ("reset", 1, 2000, 1, RESET_FRAME, True),
            ("read", LANE_TRAINING + 8, 0, 0x80000000),
            ("reset_ctrl", 2000), ("refused", 0)])
    elif name == "training_reset_stopped":
        # Port 3 stops its clock before STOPPED_FRAME, 2 us after the frame
        # before it so that the frame is not lost with the stop, and the data
        # path is reset while the clock is still stopped. Its training words hold the first
        # training until the reset and must read 0 from the reset until the
        # port has trained again after its clock returns. The other senders
        # wait at STOPPED_FRAME while the card drains, so the reset loses only
        # the records still open there.
        training = Training(spread_skews(440))
        case["ports"] = {p: Port(plain_port(450 + p, 260, short=False), pauses={STOPPED_FRAME: 200000})
                         for p in (0, 1, 2)}
        case["ports"][3] = Port(ending_on_record(453, 260, STOPPED_FRAME), pauses={STOPPED_FRAME: 2000},
                                stops={STOPPED_FRAME: (0, STOPPED_NS)})
        case["allow_cut"] = True
        port3 = LANE_TRAINING + 12
        case["script"] = finish(opening() + [
            ("start",), ("wait_frames", STOPPED_FRAME), ("wait", 20000),
            ("record", port3, 4), ("read", REGISTER_STATUS, 0x7, 0xF),
            ("reset", 1, 2000, 1, STOPPED_FRAME, True),
            ("read", port3, 0, 0xFFFFFFFF, 4), ("read", REGISTER_STATUS, 0, 0x8)], dict.fromkeys(range(PORTS), 1))
    else:
        raise KeyError(name)
    return case, training


def ending_on_record(seed, count, frame):
    """Full frames of orders, except that frame - 1 is cut at the last record
    end in it, so a clock stop before frame leaves no record in flight."""
    stream = records.stream(records.order_stream(seed, count))
    cuts = [i + 1 for i, byte in enumerate(stream) if byte == 0x0A and 512 * (frame - 1) < i + 1 <= 512 * frame]
    if not cuts:
        raise ValueError(f"seed {seed}: no record ends in frame {frame - 1}")
    lengths = [512] * (frame - 1) + [cuts[-1] - 512 * (frame - 1)]
    return split_stream(stream, iter(lengths + [512] * len(stream)))


CASES = ["training_skew", "training_drift", "training_clock_stop", "training_lane_slip", "training_resets",
         "training_step_half", "training_step_double", "training_reset_stopped", "training_live_frames",
         "training_live_reset", "training_live_port_reset", "training_live_retrain_reset",
         "training_live_retrain_reset_down", "training_live_disturbed", "training_live_counters"]

DRIFT_FRAME = 400
JUMP_LANE = (2, 2)
DRIFT_NS = 600000
RESET_FRAME = 40
STOPPED_FRAME = 40
STOPPED_NS = 250000

# Frame and slot of the clock stop on each live port. Both stops come well
# over 1 us after the /T/ of the frame before.
LIVE_STOPS = {0: (30, 100), 1: (45, 80)}

# Live ports of training_live_reset and the frame count after which the
# data path is reset
LIVE_RESET_PORTS = (1, 2)
LIVE_RESET_FRAME = 100

# Frame count after which each live port of training_live_port_reset is
# reset alone
PORT_RESETS = {1: 60, 2: 160}

# Frame of the slip and the clock stop of training_live_retrain_reset
RETRAIN_RESET_FRAME = 100

# Slip of training_live_retrain_reset_down. Every port has aligned within
# 67.8 us of the start and sends its first data frame at most a sync frame
# and two credit messages (12.8 us) later. The card keeps every port at its
# link rate after that, so a pause of 120 us leaves port 1 behind every
# other port from then on. The others are then 15 to 74 frames ahead, and
# the reset's resume frames cover that, the reset write and 16 credits sent
# into a training.
DOWN_SLIP_FRAME = 101
DOWN_SLIP_SLOT = 60
DOWN_PAUSE_NS = 120000
DOWN_RESUME_FRAMES = 100

# Live ports of training_live_counters and the frame of their clock stops
COUNTER_STOPS = {0: 100, 3: 205}


def write_channel(path, training, banner):
    with open(path, "w", encoding="ascii") as handle:
        handle.write(banner)
        handle.write(f"jitter_ps {training.jitter_ps}\n")
        handle.write(f"step_fs {round(training.step_ps * 1000)}\n")
        for (p, k), skew in sorted(training.skews.items()):
            handle.write(f"skew {p} {k} {skew}\n")
        for drift in training.drifts:
            handle.write("drift {} {} {} {} {}\n".format(*drift))
        for p, count in sorted((training.in_training or {}).items()):
            handle.write(f"in_training {p} {count}\n")
        for bits, ports in training.reset_checks:
            handle.write(f"reset_in_training {bits:x} {ports:x}\n")
        handle.write("end\n")


def add_events(path, lines):
    with open(path, encoding="ascii") as handle:
        text = handle.read()
    body, end = text.rsplit("end\n", 1)
    with open(path, "w", encoding="ascii") as handle:
        handle.write(body + "".join(line + "\n" for line in lines) + "end\n" + end)


def write_training_case(name, directory):
    case, training = build(name)
    banner = f"generated by python3 -m scanmodel.training {name}, do not edit\n"
    write_case(name, directory, case=case, banner=banner)
    for p, lines in sorted((training.events or {}).items()):
        add_events(os.path.join(directory, f"port{p}_events.txt"), lines)
    write_channel(os.path.join(directory, "channel.txt"), training, banner)


def main(argv):
    if argv == ["--list"]:
        print("\n".join(CASES))
        return 0
    if len(argv) != 2 or argv[0] not in CASES:
        print("usage: python3 -m scanmodel.training <case> <directory>, cases: " + " ".join(CASES))
        return 2
    write_training_case(argv[0], argv[1])
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
