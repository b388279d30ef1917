# ============================================================================
# ipm_model.py : system model of the injection phase monitor
# ============================================================================

import copy
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import beam
import fit
import frontend

# ----------------------------------------------------------------------------
# Register map
# ----------------------------------------------------------------------------
REG_ID             = 0x000
REG_CTRL           = 0x004
REG_STATUS         = 0x008
REG_THRESHOLD      = 0x00C
REG_VETO_TURNS     = 0x010
REG_WINDOW_TURNS   = 0x014
REG_TEMPLATE_Q     = 0x018
REG_TEMPLATE_D     = 0x01C
REG_FIT_CONFIG     = 0x020
REG_CONTEXTS       = 0x024
REG_CNT_INJECTIONS = 0x040
REG_CNT_ALLOC_FAIL = 0x044
REG_CNT_RECORDS    = 0x048
REG_CNT_DROPPED    = 0x04C
REG_CNT_UPDATES    = 0x050
REG_CNT_DUE        = 0x054
REG_SLOTS_LAST     = 0x058
REG_SLOTS_MIN      = 0x05C
REG_ACTIVE         = 0x060
REG_LAST_INJECTION = 0x064
REG_CONTEXT_BASE   = 0x100
REG_FILL_BASE      = 0x800

RESET_VALUES = {
    REG_CTRL:         0x0,
    REG_THRESHOLD:    200,
    REG_VETO_TURNS:   16,
    REG_WINDOW_TURNS: 512,
    REG_TEMPLATE_Q:   0x009488,
    REG_TEMPLATE_D:   0x00A1B8,
    REG_FIT_CONFIG:   0x84,
}

CTRL_CLEAR        = 3
CTRL_VETO_FORCE   = 4
CTRL_VETO_MASK    = 5

ST_DECISION_LATE  = 1
ST_ALLOC_FAIL     = 2
ST_RECORD_DROPPED = 3
ST_TURN_EARLY     = 4
ST_TURN_MISSING   = 5
ST_SAMPLE_MARKER  = 6

# The detector decides slot s at E(s+8), so a shadow loaded at E(1) of turn t
# is first used for slot 324 of turn t-1.
SHADOW_FIRST_SLOT = frontend.SLOTS - frontend.DECISION_OFFSET + 2

# LAST_INJECTION and CNT_INJECTIONS are loaded at E(s+9)
LANDING_OFFSET = frontend.WRITEBACK_OFFSET

# Word 0 of a record is written in cycle 104 of its context's frame, at about
# E(6c + 131) of the turn in which frame c reads the window's last phase.
WORD0_OFFSET = 131
FRAME_CYCLES = 6


def fill_word(reference, fit_enable, armed):
    return (reference & 0x3FFF) | int(fit_enable) << 14 | int(armed) << 15


# ----------------------------------------------------------------------------
# Scenario
# ----------------------------------------------------------------------------
class Scenario:
    """One bench run: beam, host set-up, events in the beam and ring size.

    Events are (turn, slot, action, values...) in crossing order. The model
    acts on "write" (register), "fill" (host fields of one slot) and "reset"
    with the bclk bit set. Other events leave the model unchanged and are
    covered by skip windows and loose records.

    late lists (turn, first, last) slot ranges decided without an estimate,
    and unsure the ranges whose outcome is not fixed and which must decide
    alike either way. free lists the ranges whose veto is not compared and
    which the model does not follow, and free_counters leaves the injection
    and allocation counters out of the final check. release "1.2" marks a
    run of the veto controls and LAST_INJECTION.
    """

    def __init__(self, name, seed, turns, contexts=48):
        self.name = name
        self.seed = seed
        self.turns = turns
        self.contexts = contexts
        self.bunches = {}
        self.injections = []
        self.setup = []
        self.fill = {}
        self.refill = {}
        self.events = []
        self.triggers = []
        self.invalid = []
        self.skips = []
        self.loose_turns = []
        self.optional_turns = []
        self.status_mask = 0xFE
        self.status_expect = None
        self.window = 512
        self.armed_stored = []
        self.record_count = None
        self.dropped = None
        self.views = []
        self.late = []
        self.unsure = []
        self.release = "1.1"
        self.last_reads = []
        self.last_probes = []
        self.record_reads = []
        self.free = []
        self.free_counters = False

    def register(self, address, value):
        self.setup.append((address, value))

    def event(self, turn, slot, action, *values):
        self.events.append((turn, slot, action) + tuple(values))


# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------
class Result:
    def __init__(self):
        self.veto = {}
        self.records = []
        self.counters = {}
        self.status = 0
        self.charges = {}
        self.active = 0
        self.cleared = False
        self.late = {}
        self.passes = {}
        self.history = []


def word0_crossing(close_turn, context, slot):
    """Crossing of the edge that writes word 0 of a record.

    Frame c reads the phase buffer's bank of its own turn when the slot is at
    most 6c, else the bank of the turn before (*Fit Engine*, section 7.3).
    """
    frame_turn = close_turn if slot <= FRAME_CYCLES * context else close_turn + 1
    return frame_turn * frontend.SLOTS + FRAME_CYCLES * context + WORD0_OFFSET


def shadow(registers):
    ctrl = registers[REG_CTRL]
    config = frontend.Config(enable=bool(ctrl & 1), trigger_gate=bool(ctrl & 2),
                             fit_enable=bool(ctrl & 4),
                             threshold=registers[REG_THRESHOLD] & 0x3FFF,
                             veto_turns=registers[REG_VETO_TURNS] & 0x1FF)
    return {
        "config": config,
        "template_q": registers[REG_TEMPLATE_Q] & 0xFFFFFF,
        "template_d": registers[REG_TEMPLATE_D] & 0xFFFFFF,
        "window": max(16, registers[REG_WINDOW_TURNS] & 0x3FF),
        "fit_config": registers[REG_FIT_CONFIG] & 0xFF,
    }


def simulate(scenario, extra_turns=3):
    result = Result()
    ring = beam.Beam(scenario.seed, scenario.bunches, scenario.injections)
    contexts = frontend.ContextTable(contexts=scenario.contexts)
    fill = [0] * frontend.SLOTS
    for slot, word in scenario.fill.items():
        fill[slot] = word

    # Register state by shadow load turn
    registers = dict(RESET_VALUES)
    for address, value in scenario.setup:
        registers[address] = value
    loads = {}
    writes = {}
    host = {}
    resets = {}
    clears = set()
    for turn, slot, action, *values in scenario.events:
        if action == "write" and values[0] == REG_CTRL:
            if values[1] & 1 << CTRL_CLEAR:
                clears.add(turn)
                result.history.append((turn * frontend.SLOTS + slot, None))
            writes.setdefault(turn + 1, []).append((values[0], values[1] & ~(1 << CTRL_CLEAR)))
        elif action == "write":
            writes.setdefault(turn + 1, []).append((values[0], values[1]))
        elif action == "fill":
            host.setdefault(turn + 1, []).append((values[0], values[1]))
        elif action == "reset" and values[0] & 1:
            resets[turn] = slot
            result.history.append((turn * frontend.SLOTS + slot, None))
        elif action == "reload":
            for target, word in (scenario.refill or scenario.fill).items():
                host.setdefault(turn + 3, []).append((target, word))

    def shadow_at(turn):
        if turn not in loads:
            state = dict(registers)
            for load in sorted(key for key in writes if key <= turn):
                for address, value in writes[load]:
                    state[address] = value
            loads[turn] = shadow(state)
        return loads[turn]

    late = set()
    for turn, first, last in scenario.late:
        late.update((turn, slot) for slot in range(first, last + 1))
    unsure = set()
    for turn, first, last in scenario.unsure:
        unsure.update((turn, slot) for slot in range(first, last + 1))

    invalid = set()
    for turn, slot, count in scenario.invalid:
        for index in range(count):
            crossing = turn * frontend.SLOTS + slot + index
            invalid.add((crossing // frontend.SLOTS, crossing % frontend.SLOTS))

    gates = set(scenario.triggers)
    counters = {"injections": 0, "alloc_fail": 0, "records": 0, "dropped": 0, "updates": 0, "due": 0}
    status = 0
    windows = {}
    closing = []
    released = []

    for turn in range(scenario.turns + extra_turns):
        # bclk reset in this turn
        if turn in resets:
            contexts = frontend.ContextTable(contexts=scenario.contexts)
            fill = [0] * frontend.SLOTS
            windows = {}
            closing = []
            counters = {key: 0 for key in counters}
            status = 0

        # Counter clear, in a turn with no detection or record
        if turn in clears:
            counters = {key: 0 for key in counters}

        # Host writes take effect before this turn's passes
        for target, word in host.get(turn, ()):
            fill[target] = frontend.host_write(fill[target], word, 0x3)

        for slot in range(frontend.SLOTS):
            load = turn if slot < SHADOW_FIRST_SLOT else turn + 1
            settings = shadow_at(load)
            phase, samples = ring.step(slot)
            charge, derivative = frontend.estimate(samples, settings["template_q"], settings["template_d"])
            valid = (turn, slot) not in invalid
            estimate = frontend.Estimate(sample_valid=valid, charge=charge, derivative=derivative)
            result.charges[(turn, slot)] = charge
            gate = turn in gates and slot < 300
            if (turn, slot) in late:
                estimate = None
            if (turn, slot) in unsure:
                missing = frontend.detector_slot_step(fill[slot], None, settings["config"],
                                                      copy.deepcopy(contexts), slot, turn, gate)
            result.passes[(turn, slot)] = fill[slot]
            outcome = frontend.detector_slot_step(fill[slot], estimate, settings["config"], contexts,
                                                  slot, turn, gate)
            if (turn, slot) in unsure and (missing.word, missing.injection) != (outcome.word, outcome.injection):
                raise ValueError(f"{scenario.name}: slot {slot} of turn {turn} decides apart with and "
                                 f"without an estimate")
            fill[slot] = outcome.word
            if outcome.reinjected:
                before = frontend.FillWord.unpack(result.passes[(turn, slot)])
                could_allocate = before.fit_enable and settings["config"].fit_enable
                windows[before.context]["reinjections"].append(
                    (turn * frontend.SLOTS + slot + frontend.DECISION_OFFSET, could_allocate))
            if outcome.veto:
                result.veto.setdefault(slot, []).append(turn)
            if outcome.late:
                result.late.setdefault(slot, []).append(turn)
                status |= 1 << ST_DECISION_LATE
            if outcome.injection:
                counters["injections"] += 1
                value = 1 << 31 | slot << 16 | frontend.clip_charge(charge)
                result.history.append((turn * frontend.SLOTS + slot + LANDING_OFFSET, value))
            if outcome.alloc_fail:
                counters["alloc_fail"] += 1
                status |= 1 << ST_ALLOC_FAIL
            if outcome.allocated is not None:
                # A context is freed in its close turn or one of the two after
                for close_turn, _ in released + closing:
                    if close_turn <= turn <= close_turn + 2:
                        raise ValueError(f"{scenario.name}: allocation in turn {turn} slot {slot} "
                                         f"meets a release after the close in turn {close_turn}")
                windows[outcome.allocated] = {"slot": slot, "turn": turn, "words": [], "reinjections": [],
                                              "window": settings["window"],
                                              "fit_config": settings["fit_config"]}
            if outcome.phase_write is not None:
                address, data = outcome.phase_write
                index = address & 0x3F
                window = windows[index]
                window["words"].append(data)
                entry = contexts.entries[index]
                if entry.state == frontend.PRIMED:
                    contexts.start(index)
                elif entry.state == frontend.FITTING:
                    contexts.advance(index)
                if len(window["words"]) == window["window"]:
                    closing.append((turn, index))

        ring.turn += 1

        # Records of the windows that closed in the turn before. A record
        # carries the reinjected flag for a re-injection decided before its
        # word 0 was written (*Interface*, section 5.4). The model does not
        # follow the close cycle by cycle, so it refuses a decision within two
        # edges of that write, a re-injected window whose word 0 is written
        # after this turn, and a later re-injection that could take a new
        # context once this one is free.
        for close_turn, index in [item for item in closing if item[0] == turn - 1]:
            window = windows.pop(index)
            word0 = word0_crossing(close_turn, index, window["slot"])
            if window["reinjections"] and word0 >= (turn + 1) * frontend.SLOTS:
                raise ValueError(f"{scenario.name}: word 0 of context {index} comes after turn {turn}")
            for decision, could_allocate in window["reinjections"]:
                if word0 - 2 <= decision <= word0 + 1 or (decision > word0 + 2 and could_allocate):
                    raise ValueError(f"{scenario.name}: re-injection of slot {window['slot']} decided "
                                     f"{decision - word0} edges from word 0 of its record")
            reinjected = any(decision < word0 for decision, _ in window["reinjections"])
            fitted = fit.fit_window(window["words"], window["fit_config"], window["window"], index,
                                    window["slot"], int(reinjected))
            counters["updates"] += fitted["made"]
            counters["due"] += fitted["due"]
            result.records.append({"close": close_turn, "context": index, "slot": window["slot"],
                                   "words": fitted["record"], "due": fitted["due"],
                                   "made": fitted["made"], "alloc": window["turn"]})
            counters["records"] += 1
            contexts.close(index)
            contexts.release(index)
            released.append((close_turn, index))
        closing = [item for item in closing if item[0] != turn - 1]

    result.counters = counters
    result.status = status
    result.active = contexts.active_count()
    result.cleared = bool(clears)
    return result


# ----------------------------------------------------------------------------
# LAST_INJECTION and CNT_INJECTIONS
# ----------------------------------------------------------------------------
def injection_registers(result, crossing):
    """LAST_INJECTION and CNT_INJECTIONS after `crossing`, counted from beam turn 0.

    A clear or a bclk reset is placed at the crossing of its event, and an
    injection at the edge that loads it.
    """
    last, count = 0, 0
    for when, value in sorted(result.history, key=lambda item: item[0]):
        if when > crossing:
            break
        if value is None:
            last, count = 0, 0
        else:
            last, count = value, count + 1
    return last, count


def changes_near(result, crossing, before, after):
    """Changes of LAST_INJECTION from `before` crossings ahead of `crossing` to `after` past it."""
    return [when for when, _ in result.history if crossing - before <= when <= crossing + after]
