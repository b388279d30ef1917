# ============================================================================
# frontend.py : bit-exact model of estimator, divider and detector
# ============================================================================
"""Bit-exact model of the front end of the injection phase monitor.

The functions follow the RTL units slot_estimator, phase_divider,
injection_detector and context_table, one slot or one turn at a time.
"""

from dataclasses import dataclass, field

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------
SLOTS = 330
SAMPLES = 8
SAMPLE_BITS = 10
CONTEXT_LIMIT = 54

READ_OFFSET = 5
LOOKUP_OFFSET = 7
DECISION_OFFSET = 8
WRITEBACK_OFFSET = 9
VETO_OFFSET = 10
DIVIDER_LATENCY = 18
PB_WRITE_OFFSET = DECISION_OFFSET + DIVIDER_LATENCY

FREE, WAIT_FIRST, PRIMED, FITTING, CLOSING = range(5)

PHASE_MAX = 32767
PHASE_MIN = -32768
CHARGE_MAX = 16383


# ----------------------------------------------------------------------------
# Bit helpers
# ----------------------------------------------------------------------------
def signed(value, bits):
    """Return the two's complement value of the low `bits` bits of `value`."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_samples(data):
    """Split the 80-bit sample word into eight signed 10-bit samples, sample 0 first."""
    return [signed(data >> (SAMPLE_BITS * k), SAMPLE_BITS) for k in range(SAMPLES)]


def pack_samples(samples):
    """Pack eight signed samples into the 80-bit sample word."""
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0x3FF) << (SAMPLE_BITS * k)
    return word


# ----------------------------------------------------------------------------
# Estimator
# ----------------------------------------------------------------------------
def decode_coefficient(code):
    """Weight of one 3-bit template code. Codes for -3 and -4 weigh 0."""
    value = signed(code, 3)
    return value if -2 <= value <= 2 else 0


def unpack_template(word):
    """Eight weights from a 24-bit template register, coefficient k at bits 3k+2..3k."""
    return [decode_coefficient((word >> (3 * k)) & 7) for k in range(SAMPLES)]


def estimate(samples, template_q, template_d):
    """Charge sum Q and derivative sum D of one slot.

    samples: eight signed integers (-512..511).
    template_q, template_d: 24-bit template register values.
    Both sums fit 15-bit two's complement, so no wrap occurs.
    """
    weights_q = unpack_template(template_q)
    weights_d = unpack_template(template_d)
    charge = sum(w * x for w, x in zip(weights_q, samples))
    derivative = sum(w * x for w, x in zip(weights_d, samples))
    return charge, derivative


def clip_charge(charge):
    """Charge as stored and compared: Q clipped to 0..16383."""
    return max(0, min(CHARGE_MAX, charge))


# ----------------------------------------------------------------------------
# Divider
# ----------------------------------------------------------------------------
def divide_phase(charge, derivative):
    """Phase = saturate16((D * 4096) / Q), truncated toward zero; 0 when Q <= 0."""
    if charge <= 0:
        return 0
    quotient = (abs(derivative) * 4096) // charge
    if quotient >= 1 << 15:
        return PHASE_MIN if derivative < 0 else PHASE_MAX
    return -quotient if derivative < 0 else quotient


# ----------------------------------------------------------------------------
# Fill-pattern word
# ----------------------------------------------------------------------------
@dataclass
class FillWord:
    """One fill-pattern word, host fields in bits 15:0 and detector fields in 31:16."""
    reference: int = 0
    fit_enable: bool = False
    armed: bool = False
    context_valid: bool = False
    context: int = 0
    veto_left: int = 0

    def pack(self):
        return ((self.reference & 0x3FFF)
                | int(self.fit_enable) << 14
                | int(self.armed) << 15
                | int(self.context_valid) << 16
                | (self.context & 0x3F) << 17
                | (self.veto_left & 0x1FF) << 23)

    @classmethod
    def unpack(cls, word):
        return cls(reference=word & 0x3FFF,
                   fit_enable=bool(word >> 14 & 1),
                   armed=bool(word >> 15 & 1),
                   context_valid=bool(word >> 16 & 1),
                   context=word >> 17 & 0x3F,
                   veto_left=word >> 23 & 0x1FF)


def host_write(word, data, strobe):
    """Merge a host write (bits 15:0, byte strobes) into a packed fill word."""
    mask = (0xFF if strobe & 1 else 0) | (0xFF00 if strobe & 2 else 0)
    return (word & ~mask & 0xFFFFFFFF) | (data & mask)


# ----------------------------------------------------------------------------
# Configuration
# ----------------------------------------------------------------------------
@dataclass
class Config:
    """Detector configuration as seen by the bclk logic in one turn."""
    enable: bool = True
    trigger_gate: bool = False
    fit_enable: bool = True
    threshold: int = 200
    veto_turns: int = 16


# ----------------------------------------------------------------------------
# Context table
# ----------------------------------------------------------------------------
@dataclass
class Context:
    state: int = FREE
    slot: int = 0
    first_bank: int = 0
    count: int = 0
    reinjected: bool = False


@dataclass
class ContextTable:
    """Per-context state. The fit engine's commands are start, advance, close and release."""
    contexts: int = 48
    entries: list = field(default_factory=list)

    def __post_init__(self):
        if not self.entries:
            self.entries = [Context() for _ in range(self.contexts)]

    def query(self, index):
        """State and slot of a context; an index beyond the table reads as FREE."""
        if index >= self.contexts:
            return FREE, 0
        entry = self.entries[index]
        return entry.state, entry.slot

    def lowest_free(self):
        for index, entry in enumerate(self.entries):
            if entry.state == FREE:
                return index
        return None

    def allocate(self, slot):
        """Give the lowest FREE context to `slot`; return its index or None."""
        index = self.lowest_free()
        if index is not None:
            self.entries[index] = Context(state=WAIT_FIRST, slot=slot)
        return index

    def owns(self, index, slot):
        state, owner = self.query(index)
        return state != FREE and owner == slot

    def accepts_phase(self, index, slot):
        state, owner = self.query(index)
        return owner == slot and state in (WAIT_FIRST, PRIMED, FITTING)

    def prime(self, index, bank):
        if self.entries[index].state == WAIT_FIRST:
            self.entries[index].state = PRIMED
            self.entries[index].first_bank = bank

    def start(self, index):
        entry = self.entries[index]
        if entry.state == PRIMED:
            entry.state = FITTING
            entry.count = 1

    def advance(self, index):
        entry = self.entries[index]
        if entry.state == FITTING:
            entry.count = (entry.count + 1) & 0x3FF

    def close(self, index):
        if self.entries[index].state == FITTING:
            self.entries[index].state = CLOSING

    def release(self, index):
        if self.entries[index].state == CLOSING:
            self.entries[index].state = FREE

    def active_count(self):
        return sum(1 for entry in self.entries if entry.state != FREE)


# ----------------------------------------------------------------------------
# Detector, one slot
# ----------------------------------------------------------------------------
@dataclass
class Estimate:
    """Estimate found in the slot buffer at the decision; None stands for a missing one."""
    sample_valid: bool
    charge: int
    derivative: int


@dataclass
class SlotResult:
    word: int
    veto: bool
    injection: bool
    late: bool
    allocated: object
    alloc_fail: bool
    reinjected: bool
    written: bool
    phase_write: object


def detector_slot_step(word, estimate_in, config, table, slot, turn, gate_open=True):
    """One detector pass over slot `slot`.

    word: packed fill word read on port B in this pass.
    estimate_in: Estimate, or None when no estimate with this slot's tag was found.
    gate_open: trigger window open at the decision (used only with config.trigger_gate).
    The table is updated in place. Returns a SlotResult whose `word` is the
    fill word after the write-back (host fields unchanged) and whose
    `phase_write` is (address, data) or None for the phase-buffer write.
    """
    fill = FillWord.unpack(word)
    present = estimate_in is not None
    measured = present and estimate_in.sample_valid
    charge = clip_charge(estimate_in.charge) if present else 0
    owned = fill.context_valid and table.owns(fill.context, slot)

    new_bunch = (config.enable and fill.armed and measured
                 and charge > fill.reference + config.threshold
                 and (gate_open or not config.trigger_gate)
                 and fill.veto_left == 0)
    late = config.enable and not present
    veto = config.enable and (late or fill.veto_left != 0
                              or (new_bunch and config.veto_turns != 0))

    if new_bunch:
        veto_left = max(config.veto_turns - 1, 0)
    else:
        veto_left = max(fill.veto_left - 1, 0)

    allocated = None
    alloc_fail = False
    reinjected = False
    context_valid, context = (True, fill.context) if owned else (False, 0)
    if new_bunch and owned:
        table.entries[fill.context].reinjected = True
        reinjected = True
    elif new_bunch and fill.fit_enable and config.fit_enable:
        allocated = table.allocate(slot)
        alloc_fail = allocated is None
        context_valid, context = (True, allocated) if allocated is not None else (False, 0)

    new = FillWord(fill.reference, fill.fit_enable, fill.armed, context_valid, context, veto_left)
    new_word = new.pack()

    phase_write = None
    if owned and table.accepts_phase(fill.context, slot):
        if table.entries[fill.context].state == WAIT_FIRST:
            table.prime(fill.context, turn & 3)
        phase = divide_phase(estimate_in.charge, estimate_in.derivative) if measured else 0
        data = (int(measured) << 30) | ((charge if measured else 0) << 16) | (phase & 0xFFFF)
        phase_write = (((turn & 3) << 6) | fill.context, data)

    return SlotResult(word=new_word, veto=veto, injection=new_bunch, late=late,
                      allocated=allocated, alloc_fail=alloc_fail, reinjected=reinjected,
                      written=(new_word >> 16) != (word >> 16), phase_write=phase_write)


# ----------------------------------------------------------------------------
# Detector, one turn
# ----------------------------------------------------------------------------
def turn_step(fill, estimates, config, table, turn, gates=None):
    """Run the detector over slots 0..329 of one turn.

    fill: list of 330 packed fill words, updated in place.
    estimates: list of 330 Estimate or None.
    gates: list of 330 trigger-window flags, or None for all open.
    Returns the list of SlotResult in slot order.
    """
    results = []
    for slot in range(SLOTS):
        gate = True if gates is None else gates[slot]
        result = detector_slot_step(fill[slot], estimates[slot], config, table, slot, turn, gate)
        fill[slot] = result.word
        results.append(result)
    return results


# ----------------------------------------------------------------------------
# Sample alignment
# ----------------------------------------------------------------------------
def align_slots(markers):
    """Slot index of each word read from the sample FIFO, from its sample_marker bit.

    Returns (slots, errors): slots holds None before the first marker, and
    errors flags each word on which sample_marker_error_pulse follows.
    """
    slots, errors = [], []
    aligned, slot = False, 0
    for marker in markers:
        expected = 0 if slot == SLOTS - 1 else slot + 1
        if marker:
            errors.append(aligned and expected != 0)
            aligned, slot = True, 0
        else:
            errors.append(aligned and expected == 0)
            slot = expected
        slots.append(slot if aligned else None)
    return slots, errors
