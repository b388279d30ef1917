#!/usr/bin/env python3
# ============================================================================
# vectors.py : expected results of every testbench run
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beam
import frontend
import ipm_model as model
from ipm_model import Scenario

CONTEXTS = 32
FIT_CONFIG = 0x84
ENABLE = 0x1
TRIGGER_GATE = 0x2
FIT_ENABLE = 0x4
CLEAR = 1 << model.CTRL_CLEAR
VETO_FORCE = 1 << model.CTRL_VETO_FORCE
VETO_MASK = 1 << model.CTRL_VETO_MASK

# Reset domains, one bit each
BCLK, ACLK, ADC, DCLK = 1, 2, 4, 8

RECORD_EXACT, RECORD_OPTIONAL, RECORD_LOOSE = 0, 1, 2

# Slots around an adc_clk reset whose decision may or may not be late, from
# UNSURE_BEFORE slots ahead of its crossing to UNSURE_AFTER past it
UNSURE_BEFORE = 10
UNSURE_AFTER = 4

# Fill words that change in every pass around the re-alignments of the
# markers run
REALIGN_SLOTS = range(325, 330)

# No LAST_INJECTION change may come this close to a planned read
READ_CLEARANCE = 12
READ_SETTLE = 40


# ============================================================================
# Scenario building
# ============================================================================
def configure(scenario, window, veto_turns=16, ctrl=ENABLE | FIT_ENABLE, threshold=200):
    scenario.window = window
    scenario.register(model.REG_TEMPLATE_Q, 0x009488)
    scenario.register(model.REG_TEMPLATE_D, 0x00A1B8)
    scenario.register(model.REG_THRESHOLD, threshold)
    scenario.register(model.REG_VETO_TURNS, veto_turns)
    scenario.register(model.REG_WINDOW_TURNS, window)
    scenario.register(model.REG_FIT_CONFIG, FIT_CONFIG)
    scenario.register(model.REG_CTRL, ctrl)


def template(weights):
    return sum((weight & 7) << (3 * k) for k, weight in enumerate(weights))


def oscillator(generator):
    tune = generator.uniform(0.008, 0.05)
    damping = generator.uniform(80.0, 600.0)
    return beam.ar2_coefficients(tune, damping)


def store(scenario, generator, slots, armed=()):
    """Bunches present from turn 0, near equilibrium."""
    for slot in slots:
        first, second = oscillator(generator)
        scenario.bunches[slot] = (generator.randint(-60, 60), first, second)
        scenario.injections.append((0, slot, generator.randint(150, 260), generator.randint(-30, 30)))
    scenario.armed_stored = list(armed)


def inject(scenario, generator, turn, slots, amplitude=(200, 420), offset=(200, 650)):
    """New bunches in empty, armed slots with fit enable."""
    for slot in slots:
        first, second = oscillator(generator)
        scenario.bunches[slot] = (generator.randint(-80, 80), first, second)
        size = generator.randint(*offset) * generator.choice((-1, 1))
        scenario.injections.append((turn, slot, generator.randint(*amplitude), size))
        scenario.fill[slot] = model.fill_word(0, True, True)


def charges(scenario):
    """Charge of every slot in every turn under the set-up templates."""
    ring = beam.Beam(scenario.seed, scenario.bunches, scenario.injections)
    registers = dict(model.RESET_VALUES)
    registers.update(dict(scenario.setup))
    table = {}
    for turn in range(scenario.turns + 3):
        for slot in range(frontend.SLOTS):
            _, samples = ring.step(slot)
            table[(turn, slot)] = frontend.estimate(samples, registers[model.REG_TEMPLATE_Q],
                                                    registers[model.REG_TEMPLATE_D])[0]
        ring.turn += 1
    return table


def reference(table, slot, first, last):
    values = [frontend.clip_charge(table[(turn, slot)]) for turn in range(first, last)]
    return (max(values) + min(values)) // 2


def arm_stored(scenario, table):
    for slot in scenario.armed_stored:
        scenario.fill[slot] = model.fill_word(reference(table, slot, 0, scenario.turns), False, True)


def update_references(scenario, table, injections, delay=2, keep=()):
    """Host writes the new charge as reference while the veto runs.

    The writes of one injection turn go out as one batch, which the
    testbench aims at the detector's passes.
    """
    for turn, slot, _, _ in injections:
        if slot in keep:
            continue
        word = model.fill_word(reference(table, slot, turn + 1, scenario.turns), True, True)
        scenario.event(turn + delay, 200, "fill", slot, word)


def refill_words(scenario, table, turn):
    """Fill pattern as the host rewrites it after a bclk reset."""
    words = dict(scenario.fill)
    for slot in words:
        if any(injected == slot and when <= turn for when, injected, _, _ in scenario.injections):
            fit_enable = bool(words[slot] >> 14 & 1)
            words[slot] = model.fill_word(reference(table, slot, turn, scenario.turns), fit_enable, True)
    return words


def inject_plain(scenario, generator, turn, slots):
    """New bunches in empty armed slots without fit enable."""
    for slot in slots:
        first, second = oscillator(generator)
        scenario.bunches[slot] = (generator.randint(-80, 80), first, second)
        scenario.injections.append((turn, slot, generator.randint(200, 420), generator.randint(-300, 300)))
        scenario.fill[slot] = model.fill_word(0, False, True)


def raise_reference(scenario, table, turn, slot):
    """Reference written just ahead of the slot's pass, so the port is busy only briefly."""
    word = model.fill_word(reference(table, slot, turn, scenario.turns), False, True)
    scenario.event(turn, slot - 20, "fill", slot, word)


def adc_reset(scenario, turn, slot, delay=2100):
    """adc_clk reset alone. The rest of the turn is decided without an estimate."""
    scenario.event(turn, slot, "reset", ADC, delay, 1)
    scenario.unsure.append((turn, slot - UNSURE_BEFORE, slot + UNSURE_AFTER))
    scenario.late.append((turn, slot + UNSURE_AFTER + 1, frontend.SLOTS - 1))


def control(scenario, turn, slot, value, read_back=True):
    """CTRL write in mid-turn, read back whole once it is answered."""
    scenario.event(turn, slot, "write", model.REG_CTRL, value)
    if read_back:
        scenario.event(turn, slot + 15, "read", model.REG_CTRL, value & ~CLEAR, 0xFFFFFFFF)


def changing(scenario, generator, turn, slots):
    """Bunches with a charge near 2000 from `turn` on.

    Against a reference of 300 or less and with two veto turns, each pass of
    an armed slot either detects the bunch or counts the veto down, so the
    slot's word is written back in every pass.
    """
    for slot in slots:
        first, second = oscillator(generator)
        scenario.bunches[slot] = (generator.randint(-60, 60), first, second)
        scenario.injections.append((turn, slot, generator.randint(380, 420), generator.randint(-30, 30)))


def fill_check(scenario, turn, slot, target, host):
    """Fill word read in its pass: host fields, no context and at most one veto turn left."""
    scenario.event(turn, slot, "read", model.REG_FILL_BASE + 4 * target, host, 0xFF7FFFFF)


# ============================================================================
# Runs
# ============================================================================
def workload():
    generator = random.Random(11)
    scenario = Scenario("workload", 0x5EED0001, 518, CONTEXTS)
    configure(scenario, 512, veto_turns=100, threshold=400)
    free = list(range(frontend.SLOTS))
    fitted = sorted(generator.sample(range(2, 326), CONTEXTS))
    stored = sorted(generator.sample([slot for slot in free if slot not in fitted], 200))
    store(scenario, generator, stored, armed=stored[::6])
    for wave in range(3):
        inject(scenario, generator, 1 + wave, fitted[wave::3])

    # One bunch large enough to clip its peak samples
    scenario.injections[-1] = scenario.injections[-1][:2] + (640, scenario.injections[-1][3])

    table = charges(scenario)
    arm_stored(scenario, table)
    update_references(scenario, table, [item for item in scenario.injections if item[0] > 0])
    return scenario


def train():
    generator = random.Random(12)
    scenario = Scenario("train", 0x5EED0002, 22, CONTEXTS)
    configure(scenario, 16, veto_turns=17)
    store(scenario, generator, range(20, 110), armed=range(20, 110, 4))
    inject(scenario, generator, 2, range(150, 150 + CONTEXTS + 4))
    table = charges(scenario)
    arm_stored(scenario, table)

    # Context view while the windows run, contexts in slot order
    for context in range(CONTEXTS):
        view = frontend.FITTING << 29 | (150 + context)
        scenario.event(6, context, "read", model.REG_CONTEXT_BASE + 4 * context, view, 0xF00001FF)

    # Counters cleared while the windows run
    scenario.event(10, 150, "write", model.REG_CTRL, ENABLE | FIT_ENABLE | 1 << model.CTRL_CLEAR)

    # The veto runs out in turn 19, in which contexts 0 to 29 write their
    # records, so every slot of the train is detected again while its context
    # closes. Slot 150 + c is decided at E(158 + c) and word 0 of context c is
    # written at about E(6c + 131), so the re-injections sweep from 118 edges
    # before word 0 to 27 after it in steps of 5. Contexts 30 and 31 wrote
    # their records in turn 18. Fit enable is cleared where the context may
    # already be free and in the slots with no context, so that no
    # re-injection takes a new context.
    for slot in list(range(150, 156)) + list(range(180, 150 + CONTEXTS + 4)):
        scenario.event(11, 100, "fill", slot, model.fill_word(0, False, True))

    # Two turns more, with the references of the first 22, so that ENABLE is
    # still set in turn 19
    scenario.turns += 2
    return scenario


def slot_edges():
    generator = random.Random(13)
    scenario = Scenario("slot_edges", 0x5EED0003, 24, CONTEXTS)
    configure(scenario, 16, veto_turns=40)
    store(scenario, generator, range(300, 329), armed=range(300, 329, 3))
    inject(scenario, generator, 1, [329])
    inject(scenario, generator, 2, range(100, 100 + CONTEXTS - 2))
    inject(scenario, generator, 3, [0])
    table = charges(scenario)
    arm_stored(scenario, table)

    # Phase count of the two edge contexts in mid-window, which shows the
    # bank that each phase was written to and read from
    for turn in (5, 9, 14):
        for context in (0, 1, CONTEXTS - 1):
            scenario.views.append((turn, 150, context))
    return scenario


def fill_access():
    generator = random.Random(14)
    scenario = Scenario("fill_access", 0x5EED0004, 58, CONTEXTS)
    configure(scenario, 16, veto_turns=4)

    # A bunch and no reference in every slot, so that every slot is under
    # veto and port A is written back in every cycle.
    targets = list(range(40, 52))
    store(scenario, generator, [slot for slot in range(frontend.SLOTS) if slot not in targets])
    inject(scenario, generator, 0, targets)
    for slot in range(frontend.SLOTS):
        scenario.fill[slot] = model.fill_word(0, slot in targets, True)

    # A write or a read in each turn, started 16 different distances ahead
    # of the target's pass, so that the request meets every cycle from
    # before the read to after the write-back. Each write gives the target
    # a new reference, still far below its charge, and each read expects the
    # last word written to its slot.
    host = dict(scenario.fill)
    for turn in list(range(2, 16)) + list(range(46, 53)):
        if turn == 46:
            host = dict(scenario.fill)
        target = targets[turn // 2 % len(targets)]
        distance = (turn * 5) % 16 - 4
        if turn % 2 == 0:
            host[target] = model.fill_word(1 + 37 * turn % 300, True, True)
        scenario.event(turn, (target - distance) % frontend.SLOTS, "probe", target, turn % 2, host[target])
    scenario.event(16, 30, "reload")
    return scenario


# Edges from the fall of bclk_rst_n to a turn_marker after it
MARKER_DISTANCES = range(325, 366)

# The internal bclk reset of a reset event is released 13 edges after the
# event's crossing: the port is sampled low at the next 8 edges, and the
# synchronizer adds five. The slot counter reads 0 at that edge, so the first
# turn_marker that the block samples is 14 edges after the crossing or later.
RELEASE_EDGES = 13


def resets(name="resets", dropped_markers=False):
    generator = random.Random(15)
    scenario = Scenario(name, 0x5EED0005, 92, CONTEXTS)
    configure(scenario, 16, veto_turns=60)
    store(scenario, generator, range(250, 320), armed=range(250, 320, 5))
    for group in range(4):
        inject(scenario, generator, 1 + group, range(10 + 20 * group, 30 + 20 * group, 5))
    inject(scenario, generator, 24, range(100, 140, 5))
    inject(scenario, generator, 52, range(150, 190, 5))

    # The host arms the readout wave after the reloads, which keep their words
    readout_wave = [0, 90, 140, 200, 240]
    inject(scenario, generator, 55, readout_wave)
    for slot in readout_wave:
        scenario.event(50, 100, "fill", slot, scenario.fill.pop(slot))

    table = charges(scenario)
    arm_stored(scenario, table)

    # dclk alone while the first wave is read out, once on each record word
    for word in range(4):
        scenario.event(17 + word, 200, "resetword", DCLK, word)
    # aclk alone in each aclk cycle of a fill write, then the set-up again
    for index in range(6):
        scenario.event(21 + index, 20, "probe", 300, 0, scenario.fill[300])
        scenario.event(21 + index, 22, "reset", ACLK, 1000 + 16010 * index, 1)
        scenario.event(21 + index, 60, "setup")
    # aclk alone just after a register write, then every register at its reset value
    scenario.event(27, 10, "write", model.REG_VETO_TURNS, 60)
    scenario.event(27, 30, "reset", ACLK, 3000, 1)
    for address, value in sorted(model.RESET_VALUES.items()):
        scenario.event(27, 40, "read", address, value, 0xFFFFFFFF)
    scenario.event(27, 150, "setup")
    for index, slot in enumerate(scenario.armed_stored[:4]):
        scenario.event(27, slot - 24, "read", model.REG_FILL_BASE + 4 * slot, scenario.fill[slot], 0xFFFF)
    # adc_clk alone at four phases of the bclk cycle
    for index in range(4):
        scenario.event(28 + index // 2, 100 + 150 * (index % 2), "reset", ADC, 300 + 2000 * index, 1)
    # The read side drops its alignment, so the first marker after each
    # reset is no marker fault
    scenario.event(31, 100, "read", model.REG_STATUS, 0, 1 << model.ST_SAMPLE_MARKER)
    # bclk alone while the second wave fits, then the fill pattern again
    scenario.event(32, 77, "reset", BCLK, 2500, 1)
    for index, slot in enumerate((100, 135, 170, 250, 285)):
        scenario.event(32, 300 + index, "read", model.REG_FILL_BASE + 4 * slot, 0, 0xFFFFFFFF)
    scenario.event(33, 200, "reload")
    # The sample FIFO is reset as a unit, so no decision is late after it
    scenario.event(36, 100, "read", model.REG_STATUS, 0, 1 << model.ST_DECISION_LATE)
    # Every reset together at its minimum length
    scenario.event(37, 211, "reset", BCLK | ACLK | ADC | DCLK, 1300, 1)
    scenario.event(38, 0, "setup")
    scenario.event(38, 100, "reload")
    scenario.refill = refill_words(scenario, table, 33)

    # bclk alone while a record word of the readout wave waits for
    # readout_ready. The word stays offered through the reset and is taken
    # once ready returns, and a dclk reset then restarts the stream's framing.
    scenario.event(70, 0, "ready", 1, 0)
    scenario.event(72, 250, "reset", BCLK, 2500, 0)
    scenario.event(73, 200, "ready", 0, 0)
    scenario.event(73, 300, "reset", DCLK, 1500, 1)

    # bclk alone twice more after the last wave, at crossings four apart
    # modulo the depth of the sample FIFO, so that a writer that missed the
    # reset would leave the reader late after one of them
    for turn in (74, 80):
        scenario.event(turn, 77, "reset", BCLK, 2500, 1)
        scenario.event(turn + 4, 100, "read", model.REG_STATUS, 0, 1 << model.ST_DECISION_LATE)

    # bclk alone 325 to 365 edges before a turn_marker, in turns added after
    # the first 92, whose references stay. At 343 the marker meets the first
    # wrap of the counter restarted by the release. Every slot is estimated in
    # every whole turn after the marker, and no slot is decided late or
    # vetoed after the reset.
    scenario.turns += 4 * len(MARKER_DISTANCES)
    for index, distance in enumerate(MARKER_DISTANCES):
        marker = 88 + 4 * index
        start = marker * frontend.SLOTS - distance
        scenario.event(start // frontend.SLOTS, start % frontend.SLOTS, "reset", BCLK, 2500, 0)
        scenario.event(marker + 2, 60, "read", model.REG_SLOTS_LAST, frontend.SLOTS, 0x1FF)
        scenario.event(marker + 2, 61, "read", model.REG_SLOTS_MIN, frontend.SLOTS, 0x1FF)
        scenario.event(marker + 2, 62, "read", model.REG_STATUS, 0, 1 << model.ST_DECISION_LATE)

    if dropped_markers:
        # bclk alone at the same distances, with the first turn_marker that the
        # block samples after the release dropped. Up to 343 edges that is the
        # marker of the sweep, and the next one meets the free-running counter at
        # counts 312 to 330. From 344 edges it is the marker 14 to 35 edges after
        # the fall, and the marker of the sweep is the single one that aligns the
        # counter, at counts 1 to 22. The first whole turn starts at the first
        # marker sampled, and the statistics are read in the turn after it, before
        # a second turn can be reported. That marker is the first since the reset,
        # so it raises neither TURN_EARLY nor TURN_MISSING.
        first_marker = 88 + 4 * len(MARKER_DISTANCES)
        scenario.turns += 4 * len(MARKER_DISTANCES)
        status_checked = (1 << model.ST_DECISION_LATE) | (1 << model.ST_TURN_EARLY) | (1 << model.ST_TURN_MISSING)
        for index, distance in enumerate(MARKER_DISTANCES):
            marker = first_marker + 4 * index
            start = marker * frontend.SLOTS - distance
            dropped = marker - 1 if start + RELEASE_EDGES < (marker - 1) * frontend.SLOTS else marker
            scenario.event(start // frontend.SLOTS, start % frontend.SLOTS, "reset", BCLK, 2500, 0)
            scenario.event(dropped - 1, 100, "turnmarker", 0)
            scenario.event(dropped + 2, 60, "read", model.REG_SLOTS_LAST, frontend.SLOTS, 0x1FF)
            scenario.event(dropped + 2, 61, "read", model.REG_SLOTS_MIN, frontend.SLOTS, 0x1FF)
            scenario.event(dropped + 2, 62, "read", model.REG_STATUS, 0, status_checked)

    scenario.skips = [(28, 31), (32, 36), (37, 42), (72, 73), (74, 75), (80, 81)]
    scenario.optional_turns = [(17, 20)]
    scenario.loose_turns = [(28, 42)]
    scenario.status_mask = (1 << model.ST_ALLOC_FAIL) | (1 << model.ST_RECORD_DROPPED)
    return scenario


def resets_dropped():
    """The resets run with a second sweep whose first marker after each reset is dropped."""
    return resets("resets_dropped", dropped_markers=True)


# Marker episodes of the statistics run, five turns apart: single early
# markers at a count, late markers a count after the wrap of a missing one,
# and two early markers within one turn
STATISTICS_EARLY = [5, 100, 181, 182, 200, 329]
STATISTICS_LATE = [3, 50, 300]
STATISTICS_PAIRS = [(100, 104), (60, 250)]
STATISTICS_FIRST = 4
STATISTICS_STEP = 5


def marker_statistics():
    """Slot statistics around early and late turn markers in operation.

    The testbench drives the next regular marker at slot 0 as before, so it
    re-aligns the counter once more and the first whole turn after the
    episode is the turn after the marker turn. It is reported at E(8) of
    the turn after it, where both statistics read 330. Each early episode
    clears the statistics in the turn before its marker, so nothing is
    reported in the turn after the marker. Each late episode clears them a
    turn earlier, so the turn that the missing marker ends by the wrap is
    whole and reads 330 there.
    """
    generator = random.Random(26)
    episodes = ([("early", (count,)) for count in STATISTICS_EARLY]
                + [("late", (count,)) for count in STATISTICS_LATE]
                + [("early", pair) for pair in STATISTICS_PAIRS])
    turns = STATISTICS_FIRST + STATISTICS_STEP * len(episodes) + 4
    scenario = Scenario("marker_statistics", 0x5EED0010, turns, CONTEXTS)
    configure(scenario, 16)
    store(scenario, generator, range(250, 320))

    early_flags = 1 << model.ST_TURN_EARLY
    marker_flags = early_flags | 1 << model.ST_TURN_MISSING
    for index, (kind, counts) in enumerate(episodes):
        turn = STATISTICS_FIRST + STATISTICS_STEP * index
        late = kind == "late"

        # Statistics and marker flags cleared ahead of the episode
        scenario.event(turn - 1, 100, "write", model.REG_STATUS, marker_flags)
        scenario.event(turn - 2 if late else turn - 1, 150, "write", model.REG_CTRL, ENABLE | FIT_ENABLE | CLEAR)

        # Markers
        if late:
            scenario.event(turn - 1, max(200, counts[0] + 10), "turnmarker", counts[0])
        else:
            scenario.event(turn, 0, "turnmarker", counts[0])
            for before, count in zip(counts, counts[1:]):
                scenario.event(turn, before + 1, "turnmarker", count)

        # No turn reported since the clear, or the one that the wrap ended
        last, least = (frontend.SLOTS, frontend.SLOTS) if late else (0, 0x1FF)
        scenario.event(turn + 1, 60, "read", model.REG_SLOTS_LAST, last, 0x1FF)
        scenario.event(turn + 1, 61, "read", model.REG_SLOTS_MIN, least, 0x1FF)

        # The first whole turn after the markers
        scenario.event(turn + 2, 60, "read", model.REG_SLOTS_LAST, frontend.SLOTS, 0x1FF)
        scenario.event(turn + 2, 61, "read", model.REG_SLOTS_MIN, frontend.SLOTS, 0x1FF)
        scenario.event(turn + 2, 62, "read", model.REG_STATUS, marker_flags if late else early_flags, marker_flags)

        scenario.free += [(turn - 1, 300, frontend.SLOTS - 1), (turn + 1, 0, 24), (turn + 1, 300, frontend.SLOTS - 1)]
        scenario.skips.append((turn, turn))

    scenario.status_mask = (1 << model.ST_ALLOC_FAIL) | (1 << model.ST_RECORD_DROPPED)
    return scenario


# Phase swings of the fit_range run: for each fitted slot, the indices in its
# window of the phases at the negative full scale besides the first. Every
# other phase of the window is at the positive full scale.
FIT_RANGE_LOWS = {40: range(2, 8), 41: range(2, 14), 42: range(5, 8), 43: range(2, 4)}
FIT_RANGE_CONFIG = 0xFF


def fit_range():
    """Full-scale phase swings over a 512-turn window with D = 15 and k = 15.

    The divider saturates on every phase, so each phase of the four fitted
    slots is at the positive or the negative full scale. The first phase of
    each window and a few after it are negative, and the rest positive. The
    covariance then shrinks until X - h exceeds 47, so that the denominator
    is clipped (*Fit Engine*, section 4.3, step 6) in 136 to 197 of the
    510 updates of each window, and the clip amount enters the step
    exponents of those updates.

    The templates weigh samples 0 and 6 for the charge, which stays between
    47 and 113, and give a derivative above eight times the charge at
    a beam phase of 1000 and below minus eight times it at -1000. The
    bunches sit at a phase of 1000 with a1 = 0.5 and a2 = 0, and an
    injection of no charge sets both previous values to -4000 in each turn
    of a negative phase, which puts the phase at about -1000, and to 0 in
    the turn after, which puts it back at 1000.
    """
    scenario = Scenario("fit_range", 0x5EED0012, 520, CONTEXTS)
    scenario.window = 512
    scenario.register(model.REG_TEMPLATE_Q, template((1, 0, 0, 0, 0, 0, 1, 0)))
    scenario.register(model.REG_TEMPLATE_D, template((2, 2, 2, 0, -2, -2, -2, -2)))
    scenario.register(model.REG_THRESHOLD, 30)
    scenario.register(model.REG_VETO_TURNS, 16)
    scenario.register(model.REG_WINDOW_TURNS, 512)
    scenario.register(model.REG_FIT_CONFIG, FIT_RANGE_CONFIG)
    scenario.register(model.REG_CTRL, ENABLE | FIT_ENABLE)

    # Injected in turn 1, so the window's phases come from turns 2 to 513.
    # The reference is raised out of reach while the veto runs.
    injection = 1
    for slot, lows in FIT_RANGE_LOWS.items():
        scenario.bunches[slot] = (1000, 8192, 0)
        scenario.injections.append((injection, slot, 400, 0))
        scenario.fill[slot] = model.fill_word(0, True, True)
        scenario.event(injection + 2, 200, "fill", slot, model.fill_word(0x3FFF, True, True))
        negative = {injection + 1 + index for index in [0, *lows]}
        for turn in sorted(negative):
            scenario.injections.append((turn, slot, 0, -4000))
            if turn + 1 not in negative:
                scenario.injections.append((turn + 1, slot, 0, 0))
    return scenario


def adc_phase():
    generator = random.Random(16)
    scenario = Scenario("adc_phase", 0x5EED0006, 46, CONTEXTS)
    configure(scenario, 16, veto_turns=60)
    late = list(range(3, 330, 16))
    slots = [slot for slot in generator.sample(range(330), 80) if slot not in late][:40]
    for index, slot in enumerate(slots):
        inject(scenario, generator, 1 + index // 3, [slot])

    # Bunches without fit enable appear through the second half, so that
    # veto edges come while the phase sweeps back
    for index, slot in enumerate(late):
        first, second = oscillator(generator)
        scenario.bunches[slot] = (0, first, second)
        scenario.injections.append((15 + index, slot, 220, 0))
        scenario.fill[slot] = model.fill_word(0, False, True)

    # Phase from just after a bclk edge to just before the next and back
    scenario.event(0, 0, "phase", 15, 2, 15, 7990)
    scenario.event(30, 10, "reset", ADC, 4100, 0)
    scenario.event(38, 200, "reset", ADC, 6900, 0)
    scenario.skips = [(30, 31), (38, 39)]
    scenario.loose_turns = [(30, 31), (38, 39)]
    scenario.status_mask = (1 << model.ST_ALLOC_FAIL) | (1 << model.ST_RECORD_DROPPED)
    return scenario


def backpressure():
    # The readout holds ready low until enough waves have closed to overflow
    # the FIFO's 64 records, then drains at 40% while one more wave closes.
    stalled = -(-66 // CONTEXTS)
    release = 20 * stalled + 1
    generator = random.Random(17)
    scenario = Scenario("backpressure", 0x5EED0007, release + 25, CONTEXTS)
    configure(scenario, 16)
    slots = generator.sample(range(330), (stalled + 1) * CONTEXTS)
    for wave in range(stalled + 1):
        turn = 1 + 20 * wave if wave < stalled else release + 1
        inject(scenario, generator, turn, sorted(slots[wave * CONTEXTS:(wave + 1) * CONTEXTS]))
    table = charges(scenario)
    update_references(scenario, table, [item for item in scenario.injections if item[0] > 0])
    scenario.event(0, 0, "ready", 1, 0)
    scenario.event(release, 0, "ready", 2, 40)
    scenario.optional_turns = [(release - 11, release - 1)]
    # Words held by the readout beyond the FIFO may keep one record more.
    scenario.record_count = (stalled + 1) * CONTEXTS
    scenario.dropped = (stalled * CONTEXTS - 65, stalled * CONTEXTS - 64)
    return scenario


def markers():
    generator = random.Random(18)
    scenario = Scenario("markers", 0x5EED0008, 60, CONTEXTS)
    configure(scenario, 16, veto_turns=8)
    store(scenario, generator, range(100, 160), armed=range(100, 160, 3))
    inject(scenario, generator, 1, [5, 60, 205, 210, 217, 290])
    inject(scenario, generator, 40, [15, 70, 215, 280])
    table = charges(scenario)
    arm_stored(scenario, table)
    update_references(scenario, table, [item for item in scenario.injections if item[0] > 0])

    # Empty armed slots and a threshold of 10 near the end, where a charge
    # below zero must compare as zero
    for slot in range(300, 320):
        scenario.fill[slot] = model.fill_word(0, False, True)
    scenario.event(52, 100, "write", model.REG_THRESHOLD, 10)

    scenario.event(4, 199, "valid", 20)
    scenario.invalid = [(4, 200, 20)]
    scenario.event(6, 100, "turnmarker", 0)
    scenario.event(20, 100, "turnmarker", -30)
    scenario.event(24, 100, "turnmarker", 25)
    scenario.event(28, 100, "samplemarker", 0)
    scenario.event(32, 100, "samplemarker", -20)
    scenario.event(36, 100, "samplemarker", 15)
    # Single invalid words on each entry of the slot buffer (slot mod 4),
    # counted in SLOTS_LAST of the turn after
    for turn, slots in ((43, [135]), (45, [120]), (47, [125, 130])):
        for slot in slots:
            scenario.event(turn, slot - 1, "valid", 1)
            scenario.invalid.append((turn, slot, 1))
        scenario.event(turn + 1, 200, "read", model.REG_SLOTS_LAST, frontend.SLOTS - len(slots), 0x1FF)

    scenario.skips = [(20, 23), (24, 27), (28, 31), (32, 35), (36, 39)]
    # TURN_EARLY is cleared by the host before the end, the others stay set
    scenario.event(57, 100, "write", model.REG_STATUS, 1 << 4)
    scenario.status_expect = ((1 << 5) | (1 << 6), (1 << 4) | (1 << 5) | (1 << 6) | (1 << 2))

    # Re-alignment while slots 325 to 329 write back in every pass: a
    # second marker four edges after a regular one, then a missing marker
    # and one four edges late. The passes made around a marker are not
    # fixed, so the counters are read before the first fault, and cleared
    # once the slots are disarmed and their veto has run out. Neighbouring
    # slots are armed and disarmed one turn apart, because each fill write
    # waits for its own pass.
    realign = random.Random(23)
    changing(scenario, realign, 0, REALIGN_SLOTS)
    scenario.event(12, 100, "write", model.REG_VETO_TURNS, 2)
    for index, slot in enumerate(REALIGN_SLOTS):
        scenario.event(13 + index, 200, "fill", slot, model.fill_word(75 * index, False, True))
        scenario.event(29 + index, 200, "fill", slot, model.fill_word(75 * index, False, False))
    scenario.last_reads.append((20, 150))
    scenario.record_reads.append((20, 152))
    scenario.event(22, 2, "turnmarker", 4)
    scenario.event(26, 100, "turnmarker", 4)
    for turn, index in ((23, 2), (24, 3), (28, 4)):
        fill_check(scenario, turn, 100, REALIGN_SLOTS[index], model.fill_word(75 * index, False, True))
    scenario.event(34, 150, "write", model.REG_VETO_TURNS, 8)
    scenario.event(35, 100, "write", model.REG_CTRL, ENABLE | FIT_ENABLE | CLEAR)
    return scenario


def config():
    generator = random.Random(19)
    scenario = Scenario("config", 0x5EED0009, 54, CONTEXTS)
    configure(scenario, 16, veto_turns=16, ctrl=ENABLE | FIT_ENABLE | TRIGGER_GATE)
    store(scenario, generator, range(262, 318), armed=range(262, 318, 4))
    wave = list(range(10, 250, 5))
    inject(scenario, generator, 1, wave)
    inject(scenario, generator, 2, [251, 256])
    inject(scenario, generator, 19, [122], amplitude=(70, 70), offset=(100, 100))
    scenario.triggers = [1, 2, 17, 20, 24, 34]
    table = charges(scenario)
    arm_stored(scenario, table)

    # Slots 251 and 256 find no context and take one at the next open gate
    # after their veto. Slot 30 is left to be injected again in the turn
    # that its window closes.
    update_references(scenario, table, [item for item in scenario.injections if item[0] in (1, 2)],
                      keep=(30, 251, 256))
    scenario.event(3, 150, "write", model.REG_THRESHOLD, 600)
    # The new charge template takes -1 and -2 on the weak samples at the
    # pulse edges and the code 3, which weighs 0, on sample 2, so charges
    # fall. The new derivative template has the codes -3 and -4.
    scenario.event(11, 200, "write", model.REG_TEMPLATE_Q, template((-1, 1, 3, 2, 1, 1, -2, -1)))
    scenario.event(11, 201, "write", model.REG_TEMPLATE_D, template((-3, -2, -2, 0, 2, 2, -4, 0)))
    scenario.event(22, 100, "write", model.REG_THRESHOLD, 200)
    scenario.status_expect = (1 << model.ST_ALLOC_FAIL, (1 << model.ST_ALLOC_FAIL) | (1 << model.ST_RECORD_DROPPED))
    return scenario


def capture():
    generator = random.Random(20)
    scenario = Scenario("capture", 0x5EED000A, 22, CONTEXTS)
    configure(scenario, 16, veto_turns=6)
    store(scenario, generator, range(200, 240), armed=range(200, 240, 3))
    inject(scenario, generator, 1, [329, 7, 64, 150, 151])
    inject(scenario, generator, 2, [0, 99, 300])

    # No veto turns for a bunch injected later, then a window above the
    # longest once every window has closed
    scenario.event(9, 100, "write", model.REG_VETO_TURNS, 0)
    inject(scenario, generator, 12, [260])
    scenario.event(20, 100, "write", model.REG_WINDOW_TURNS, 1000)
    scenario.event(20, 200, "read", model.REG_WINDOW_TURNS, 1000, 0x3FF)
    table = charges(scenario)
    arm_stored(scenario, table)
    update_references(scenario, table, [item for item in scenario.injections if item[0] > 0])

    # Refused addresses: unmapped, unaligned, fill slot 330 and the first
    # context above the build's
    for address in (0x030, 0x006, model.REG_FILL_BASE + 4 * frontend.SLOTS, model.REG_CONTEXT_BASE + 4 * CONTEXTS):
        scenario.event(15, 100, "slverr", address, 0)
        scenario.event(15, 100, "slverr", address, 1)

    # A window below the least is taken as 16
    scenario.event(16, 100, "write", model.REG_WINDOW_TURNS, 5)
    scenario.event(16, 200, "read", model.REG_WINDOW_TURNS, 16, 0x3FF)
    return scenario


def veto_controls():
    generator = random.Random(21)
    scenario = Scenario("veto_controls", 0x5EED000B, 44, CONTEXTS)
    scenario.release = "1.2"
    configure(scenario, 16, veto_turns=6, ctrl=ENABLE)

    # Slots 100 to 139 carry bunches with no reference, so each is detected
    # again whenever its veto runs out and the block is vetoed in every turn
    store(scenario, generator, range(100, 140))
    for slot in range(100, 140):
        scenario.fill[slot] = model.fill_word(0, False, True)
    inject_plain(scenario, generator, 2, [280])
    inject_plain(scenario, generator, 6, [200, 231])
    inject_plain(scenario, generator, 7, [262, 293])
    inject_plain(scenario, generator, 9, [300])
    inject_plain(scenario, generator, 16, [310])
    inject_plain(scenario, generator, 20, [150])
    table = charges(scenario)
    for turn, slot in ((4, 280), (8, 200), (8, 231), (9, 262), (9, 293), (11, 300), (19, 310), (22, 150)):
        raise_reference(scenario, table, turn, slot)

    # Force set and cleared over empty slots, mask set and cleared inside
    # the vetoed block, while an injection in slot 280 runs under force
    control(scenario, 2, 250, ENABLE | VETO_FORCE)
    control(scenario, 3, 60, ENABLE)
    control(scenario, 4, 120, ENABLE | VETO_MASK)
    control(scenario, 5, 130, ENABLE)

    # Mask changes whose first slot falls one before, on and one after the
    # slot of an injection (write handshake at E(s+6), E(s+7) and E(s+8))
    control(scenario, 6, 202, ENABLE | VETO_MASK, read_back=False)
    control(scenario, 6, 233, ENABLE, read_back=False)
    control(scenario, 7, 265, ENABLE | VETO_MASK, read_back=False)
    control(scenario, 7, 296, ENABLE, read_back=False)

    # Mask over running veto turns: slot 300 is vetoed again after the
    # clear, slot 310 runs out while masked and is not vetoed again
    control(scenario, 10, 20, ENABLE | VETO_MASK)
    control(scenario, 12, 100, ENABLE)
    control(scenario, 17, 5, ENABLE | VETO_MASK)
    scenario.event(18, 290, "read", model.REG_FILL_BASE + 4 * 310, "passes", 0xFF800000)
    control(scenario, 20, 153, ENABLE | VETO_FORCE | VETO_MASK, read_back=False)
    control(scenario, 20, 180, ENABLE | VETO_MASK)
    scenario.last_reads.append((21, 100))
    control(scenario, 23, 50, ENABLE)

    # Both bits at once, then the mask alone
    control(scenario, 24, 250, ENABLE | VETO_FORCE | VETO_MASK)
    control(scenario, 25, 250, ENABLE | VETO_MASK)

    # adc_clk reset with the mask set, then with both set. Late slots stay
    # vetoed under the mask.
    adc_reset(scenario, 28, 200)
    scenario.event(29, 150, "read", model.REG_STATUS, 1 << model.ST_DECISION_LATE, 1 << model.ST_DECISION_LATE)
    control(scenario, 30, 60, ENABLE | VETO_FORCE | VETO_MASK)
    adc_reset(scenario, 30, 200)

    # dclk reset alone with the force set
    control(scenario, 31, 60, ENABLE | VETO_FORCE)
    scenario.event(31, 150, "reset", DCLK, 1500, 1)

    # aclk reset alone clears both bits over empty slots
    control(scenario, 33, 40, ENABLE | VETO_FORCE | VETO_MASK)
    scenario.event(33, 160, "reset", ACLK, 1200, 1)
    scenario.event(33, 175, "read", model.REG_CTRL, 0, 0xFFFFFFFF)
    scenario.event(33, 185, "setup")
    scenario.last_reads.append((34, 200))

    # bclk reset alone with the force set: low through the sweep, then high
    # before the next turn_marker
    control(scenario, 35, 40, ENABLE | VETO_FORCE)
    scenario.event(35, 200, "reset", BCLK, 2500, 1)
    scenario.event(37, 20, "read", model.REG_CTRL, ENABLE | VETO_FORCE, 0xFFFFFFFF)
    scenario.last_reads.append((37, 40))
    control(scenario, 37, 100, ENABLE)

    # Every reset together with both bits set
    control(scenario, 38, 20, ENABLE | VETO_FORCE | VETO_MASK)
    scenario.event(38, 100, "reset", BCLK | ACLK | ADC | DCLK, 1300, 1)
    scenario.event(40, 50, "read", model.REG_CTRL, 0, 0xFFFFFFFF)
    scenario.last_reads.append((40, 60))

    # The force with ENABLE low, after the run's last detection
    control(scenario, 41, 150, VETO_FORCE)
    control(scenario, 42, 150, 0)

    scenario.skips = [(35, 36), (38, 39)]
    scenario.status_expect = (0, STATUS_CHECKED)
    return scenario


def last_injection():
    generator = random.Random(22)
    scenario = Scenario("last_injection", 0x5EED000C, 30, CONTEXTS)
    scenario.release = "1.2"
    configure(scenario, 16, veto_turns=4, ctrl=ENABLE)
    store(scenario, generator, range(260, 290), armed=range(260, 290, 3))

    # One injection, then five in one turn and four in the next but one.
    # A read started two to four slots after an injection has its handshake
    # between E(s+6) and E(s+9), set by the offset and the slot's parity.
    waves = {1: [50], 2: [21, 90, 161, 230, 301], 4: [41, 117, 188, 255], 7: [30], 10: [70], 13: [110],
             19: [130], 23: [171], 24: [240]}
    offsets = {90: 4, 161: 2, 117: 2, 255: 2, 30: 2, 110: 4}
    for turn, slots in waves.items():
        inject_plain(scenario, generator, turn, slots)
        for slot in slots:
            scenario.last_probes.append((turn, slot, offsets.get(slot, 3)))
    table = charges(scenario)
    arm_stored(scenario, table)
    for slot in (50, 21, 90, 161, 230, 301):
        raise_reference(scenario, table, 3, slot)
    for slot in (41, 117, 188, 255):
        raise_reference(scenario, table, 5, slot)
    for turn, slot in ((8, 30), (11, 70), (24, 171), (25, 240)):
        raise_reference(scenario, table, turn, slot)
    scenario.last_reads += [(1, 100), (3, 110), (5, 10)]

    # CTRL.CLEAR, then a write to the register, which changes nothing
    scenario.event(6, 100, "write", model.REG_CTRL, ENABLE | CLEAR)
    scenario.last_reads += [(6, 150), (7, 100)]
    scenario.event(8, 100, "write", model.REG_LAST_INJECTION, 0xFFFFFFFF)
    scenario.event(8, 130, "read", model.REG_CTRL, ENABLE, 0xFFFFFFFF)
    scenario.last_reads.append((8, 120))

    # Each reset alone, then all four together. Only a bclk reset clears it.
    scenario.event(9, 100, "reset", ACLK, 1200, 1)
    scenario.last_reads.append((9, 115))
    scenario.event(9, 125, "read", model.REG_CTRL, 0, 0xFFFFFFFF)
    scenario.event(9, 140, "setup")
    scenario.last_reads.append((10, 150))
    adc_reset(scenario, 11, 200)
    scenario.last_reads.append((12, 20))
    scenario.event(12, 150, "reset", DCLK, 1500, 1)
    scenario.last_reads += [(12, 170), (13, 200)]
    scenario.event(14, 100, "reset", BCLK, 2500, 1)
    scenario.last_reads.append((15, 150))
    for slot in (130, 171, 240):
        scenario.event(15, 200, "fill", slot, model.fill_word(0, False, True))
    scenario.last_reads.append((19, 200))
    scenario.event(20, 100, "reset", BCLK | ACLK | ADC | DCLK, 1300, 1)
    scenario.event(20, 110, "setup")
    scenario.last_reads.append((22, 20))
    for slot in (171, 240):
        scenario.event(22, 60, "fill", slot, model.fill_word(0, False, True))
    scenario.last_reads += [(23, 250), (25, 10)]

    scenario.skips = [(14, 15), (20, 21)]
    scenario.status_expect = (0, STATUS_CHECKED)
    return scenario


# ============================================================================
# Re-alignment runs
# ============================================================================
# Outside the bench's twelve, because two of them need a build with 54
# contexts. Context 53 owns slot 320 when the 54 fitted slots take their
# contexts in slot order in one turn, and the last six find none.
PHASE_SLOTS = list(range(2, 316, 6)) + [320]
PHASE_SPARE = [322, 323, 325, 326, 328, 329]

# Marker counts of the sweep: early after a regular marker, and late after a
# missing one. Each early marker at count c is followed by the regular one at
# count 330 - c, so the counts across the turn come with them.
SWEEP_EARLY = list(range(1, 21)) + [40, 80, 150, 300]
SWEEP_LATE = list(range(1, 21))
SWEEP_FIRST = 4


def marker_sweep_run(name, seed, contexts):
    """Every marker count of the sweep, two turns apart.

    Fitted slots and the slots from 300 to 30 are armed over references far
    below their charge, so nearly every word around the turn start is
    written back in every pass, and the fitted contexts near the turn end
    have phases on their way at each marker. Windows of 512 turns stay open
    to the end. Nothing is compared in the turn of a marker, nor in the first
    25 and last 30 slots of the turns around it.
    """
    generator = random.Random(seed)
    episodes = [(count, False) for count in SWEEP_EARLY] + [(count, True) for count in SWEEP_LATE]
    scenario = Scenario(name, seed, SWEEP_FIRST + 2 * len(episodes) + 6, contexts)
    configure(scenario, 512, veto_turns=2)

    fitted = PHASE_SLOTS + PHASE_SPARE
    near = [slot for slot in list(range(300, frontend.SLOTS)) + list(range(0, 31)) if slot not in fitted]
    changing(scenario, generator, 1, sorted(fitted + near))
    for slot in fitted:
        scenario.fill[slot] = model.fill_word(0, True, True)
    for index, slot in enumerate(near):
        scenario.fill[slot] = model.fill_word(100 * (index % 4), False, True)

    scenario.free.append((SWEEP_FIRST - 1, 300, frontend.SLOTS - 1))
    for index, (count, late) in enumerate(episodes):
        turn = SWEEP_FIRST + 2 * index
        if late:
            scenario.event(turn - 1, 200, "turnmarker", count)
        else:
            scenario.event(turn, 0, "turnmarker", count)
        scenario.skips.append((turn, turn))
        scenario.free += [(turn + 1, 0, 24), (turn + 1, 300, frontend.SLOTS - 1)]

    # Detections and allocation failures depend on the passes made around
    # each marker
    scenario.free_counters = True
    scenario.status_expect = ((1 << 2) | (1 << 4) | (1 << 5), (1 << 2) | (1 << 3) | (1 << 4) | (1 << 5))
    return scenario


def marker_sweep():
    return marker_sweep_run("marker_sweep", 0x5EED000D, CONTEXTS)


def marker_sweep_54():
    return marker_sweep_run("marker_sweep_54", 0x5EED000E, 54)


def marker_phase_54():
    """Markers at counts 9 and 14 while context 53 on slot 320 has a phase on its way.

    At count 14 the phase of slot 320, decided before the marker, reaches the
    phase buffer in the cycle in which frame 53 reads its word. The threshold
    is raised after the injection turn, so that no bunch is detected again
    and every count stays exact. The windows run across the markers, so their
    records are checked for context and slot only.
    """
    generator = random.Random(25)
    scenario = Scenario("marker_phase_54", 0x5EED000F, 24, 54)
    configure(scenario, 16, veto_turns=2)
    inject(scenario, generator, 1, PHASE_SLOTS + PHASE_SPARE)
    scenario.event(2, 100, "write", model.REG_THRESHOLD, 0x3FFF)
    for turn, count in ((5, 9), (9, 14)):
        scenario.event(turn, 2, "turnmarker", count)
        scenario.skips.append((turn, turn + 1))
        scenario.free.append((turn - 1, 300, frontend.SLOTS - 1))
    scenario.loose_turns = [(5, 10)]
    scenario.status_expect = ((1 << 2) | (1 << 4), (1 << 2) | (1 << 3) | (1 << 4) | (1 << 5))
    return scenario


def finish(scenario):
    """Detection off for the last turns, so that the counters stand still."""
    ctrl = dict(scenario.setup)[model.REG_CTRL]
    scenario.event(scenario.turns - 4, 100, "write", model.REG_CTRL, ctrl & ~ENABLE)


# Every run of the testbench. The last two came with release 1.2 and also
# compare the last-injection register.
RUNS = [workload, train, slot_edges, fill_access, resets, adc_phase, backpressure, markers, config, capture,
        veto_controls, last_injection]

# Runs of make bench-markers, the last two on a build with 54 contexts
REALIGN_RUNS = [marker_sweep, marker_phase_54, marker_sweep_54]

# Runs of make bench-statistics
STATISTICS_RUNS = [resets_dropped, marker_statistics]

# Run of make bench-fit
FIT_RUNS = [fit_range]

# Sticky bits compared at the end of the release 1.2 runs. SAMPLE_GAP is left
# out because an adc_clk reset may or may not leave a gap.
STATUS_CHECKED = 0x7E


# ============================================================================
# Case files
# ============================================================================
def in_ranges(turn, ranges):
    return any(first <= turn <= last for first, last in ranges)


def intervals(turns):
    runs = []
    for turn in sorted(turns):
        if runs and runs[-1][1] == turn - 1:
            runs[-1][1] = turn
        else:
            runs.append([turn, turn])
    return runs


def consumed(slot, context, first, read):
    """Phases of a window consumed before a read crossing, or None if one is near it.

    Frame c reads bank pb_turn when the slot is at most 6c, else the bank of
    the turn before, and issues its command about 30 cycles after the frame's
    slot 6c has reached the write port.
    """
    count = 0
    for turn in range(first, first + 600):
        frame_turn = turn if slot <= 6 * context else turn + 1
        crossing = frame_turn * frontend.SLOTS + 6 * context + 30
        if read - 8 <= crossing <= read + 48:
            return None
        if crossing > read:
            break
        count += 1
    return count


def add_views(scenario, result):
    for turn, slot, context in scenario.views:
        record = next(item for item in result.records if item["context"] == context)
        count = consumed(record["slot"], context, record["alloc"] + 1, turn * frontend.SLOTS + slot)
        if count is None or not 0 < count < scenario.window:
            raise ValueError(f"{scenario.name}: view of context {context} in turn {turn} is not decided")
        view = frontend.FITTING << 29 | count << 16 | record["slot"]
        scenario.event(turn, slot, "read", model.REG_CONTEXT_BASE + 4 * context, view, 0xF3FF01FF)


def add_injection_reads(scenario, result):
    """LAST_INJECTION and CNT_INJECTIONS reads, and reads in the cycle of a landing."""
    for turn, slot in scenario.last_reads:
        crossing = turn * frontend.SLOTS + slot
        if model.changes_near(result, crossing, READ_CLEARANCE, READ_SETTLE):
            raise ValueError(f"{scenario.name}: LAST_INJECTION changes near the read in turn {turn} slot {slot}")
        last, count = model.injection_registers(result, crossing)
        scenario.event(turn, slot, "read", model.REG_LAST_INJECTION, last, 0xFFFFFFFF)
        scenario.event(turn, slot + 1, "read", model.REG_CNT_INJECTIONS, count, 0xFFFFFFFF)
    for turn, slot, offset in scenario.last_probes:
        landing = turn * frontend.SLOTS + slot + model.LANDING_OFFSET
        if landing not in [when for when, value in result.history if value is not None]:
            raise ValueError(f"{scenario.name}: no injection in turn {turn} slot {slot}")
        if len(model.changes_near(result, landing, READ_SETTLE, READ_SETTLE)) != 1:
            raise ValueError(f"{scenario.name}: another change near the landing in turn {turn} slot {slot}")
        old = model.injection_registers(result, landing - 1)[0]
        new = model.injection_registers(result, landing)[0]
        start = turn * frontend.SLOTS + slot + offset
        scenario.event(start // frontend.SLOTS, start % frontend.SLOTS, "lastread", turn, slot, old, new)


def add_record_reads(scenario, result):
    """CNT_RECORDS reads, placed at least two turns after the last close before them."""
    for turn, slot in scenario.record_reads:
        if any(turn - 2 <= record["close"] <= turn for record in result.records):
            raise ValueError(f"{scenario.name}: a record may be on its way at the read in turn {turn} slot {slot}")
        count = sum(1 for record in result.records if record["close"] < turn - 2)
        scenario.event(turn, slot, "read", model.REG_CNT_RECORDS, count, 0xFFFFFFFF)


def add_pass_reads(scenario, result):
    """Fill-word reads that expect the word as the pass of their turn read it."""
    for index, (turn, slot, action, *values) in enumerate(scenario.events):
        if action == "read" and values[1] == "passes":
            target = (values[0] - model.REG_FILL_BASE) // 4
            scenario.events[index] = (turn, slot, action, values[0], result.passes[(turn, target)], values[2])


def write_case(scenario, result, folder):
    lines = [f"# Made by model/vectors.py for the {scenario.name} run. Remake with `make vectors`."]
    lines.append(f"turns {scenario.turns}")
    lines.append(f"contexts {scenario.contexts}")
    lines.append(f"window {scenario.window}")
    lines.append(f"seed {scenario.seed}")
    for slot in sorted(scenario.bunches):
        equilibrium, first, second = scenario.bunches[slot]
        lines.append(f"bunch {slot} {equilibrium} {first} {second}")
    for turn, slot, amplitude, offset in sorted(scenario.injections):
        lines.append(f"inject {turn} {slot} {amplitude} {offset}")
    for turn in scenario.triggers:
        lines.append(f"trigger {turn}")
    for address, value in scenario.setup:
        lines.append(f"setup {address:03x} {value:08x}")
    for slot in sorted(scenario.fill):
        lines.append(f"fill {slot} {scenario.fill[slot]:08x}")
    for slot in sorted(scenario.refill):
        lines.append(f"refill {slot} {scenario.refill[slot]:08x}")
    for turn, slot, action, *values in sorted(scenario.events, key=lambda item: (item[0], item[1])):
        lines.append(" ".join(["at", str(turn), str(slot), action] + [str(value) for value in values]))
    for first, last in scenario.skips:
        lines.append(f"skip {first} {last}")
    for turn, first, last in scenario.unsure + scenario.free:
        lines.append(f"skipslots {turn} {first} {last}")
    for slot in sorted(result.veto):
        for first, last in intervals(result.veto[slot]):
            lines.append(f"veto {slot} {first} {last}")
    for slot in sorted(result.late):
        for first, last in intervals(result.late[slot]):
            lines.append(f"late {slot} {first} {last}")

    # Records, kept or dropped as the run allows
    for record in sorted(result.records, key=lambda item: (item["close"], item["context"])):
        kind = RECORD_EXACT
        if in_ranges(record["close"], scenario.optional_turns):
            kind = RECORD_OPTIONAL
        if any(in_ranges(turn, scenario.loose_turns) for turn in range(record["alloc"], record["close"] + 1)):
            kind = RECORD_LOOSE
        words = " ".join(f"{word:08x}" for word in record["words"])
        lines.append(f"record {record['close']} {kind} {record['due']} {words}")

    # Counters and status at the end
    counters = result.counters
    exact_counters = not (scenario.loose_turns or scenario.skips or result.active or result.cleared)
    record_count = scenario.record_count
    dropped = scenario.dropped
    if dropped is not None:
        lines.append(f"dropped {record_count} {dropped[0]} {dropped[1]}")
    if not scenario.free_counters:
        lines.append(f"expect {model.REG_CNT_INJECTIONS:03x} {counters['injections']:08x} ffffffff")
        lines.append(f"expect {model.REG_CNT_ALLOC_FAIL:03x} {counters['alloc_fail']:08x} ffffffff")
    if dropped is None:
        lines.append(f"expect {model.REG_CNT_RECORDS:03x} {counters['records']:08x} ffffffff")
        lines.append(f"expect {model.REG_CNT_DROPPED:03x} 00000000 ffffffff")
    if exact_counters:
        lines.append(f"expect {model.REG_CNT_UPDATES:03x} {counters['updates']:08x} ffffffff")
        lines.append(f"expect {model.REG_CNT_DUE:03x} {counters['due']:08x} ffffffff")
    status = result.status | (1 << model.ST_RECORD_DROPPED if dropped else 0)
    value, mask = scenario.status_expect or (status, scenario.status_mask)
    lines.append(f"expect {model.REG_STATUS:03x} {value:08x} {mask:08x}")
    lines.append(f"expect {model.REG_ACTIVE:03x} {result.active:08x} 0000007f")
    if scenario.release != "1.1":
        last, _ = model.injection_registers(result, (scenario.turns + 3) * frontend.SLOTS)
        lines.append(f"expect {model.REG_LAST_INJECTION:03x} {last:08x} ffffffff")

    path = os.path.join(folder, f"{scenario.name}.case")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return path


def main():
    parser = argparse.ArgumentParser(description="Write the expected results of the testbench runs.")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("runs", nargs="*", help="runs to write, by default all of them")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    for build in RUNS + REALIGN_RUNS + STATISTICS_RUNS + FIT_RUNS:
        if arguments.runs and build.__name__ not in arguments.runs:
            continue
        scenario = build()
        finish(scenario)
        result = model.simulate(scenario)
        add_views(scenario, result)
        add_injection_reads(scenario, result)
        add_record_reads(scenario, result)
        add_pass_reads(scenario, result)
        path = write_case(scenario, result, arguments.out)
        print(f"{path}: {len(result.records)} records, {result.counters['injections']} injections, "
              f"{result.counters['alloc_fail']} without context")


if __name__ == "__main__":
    main()
