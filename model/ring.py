"""Ring stops, controller and whole rounds, modelled per transaction."""

import os
import re

import fp32


def package_size(name):
    """A size from the RTL's package, so that the model follows the RTL's choice."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "tdr_pkg.sv")
    with open(path) as package:
        found = re.search(r"localparam int %s = (\d+);" % name, package.read())
    if not found:
        raise SystemExit("model: %s not found in %s" % (name, path))
    return int(found.group(1))


STOPS = package_size("STOPS")
ACC_DEPTH = package_size("ACC_DEPTH")
LANES = 4
FULL_MASK = (1 << STOPS) - 1

# tag bits
TAG_SLOT = 0x0F
TAG_PARITY = 0x10
TAG_DIRECTION = 0x20
TAG_KIND_SHIFT = 6
TAG_RESERVED = 0x60
TAG_LAST = 0x80

CW = 0
CCW = 1

# ERROR register bits
ERROR_BITS = {
    "DESC_COUNT": 0,
    "DESC_SLOT": 1,
    "DESC_MASK": 2,
    "DESC_CLOSED": 3,
    "SINK_CW": 4,
    "SINK_CCW": 5,
    "TILE": 6,
}

FREE = "free"
OPEN = "open"
RESERVED = "reserved"


def operand_tag(slot, parity, direction, kind):
    tag = (slot & TAG_SLOT) | ((kind & 3) << TAG_KIND_SHIFT)
    if parity:
        tag |= TAG_PARITY
    if direction == CCW:
        tag |= TAG_DIRECTION
    return tag


def inject_tag(slot, parity, last):
    tag = slot & TAG_SLOT
    if parity:
        tag |= TAG_PARITY
    if last:
        tag |= TAG_LAST
    return tag


def reverse_mask(mask, width=STOPS):
    result = 0
    for bit in range(width):
        if mask >> bit & 1:
            result |= 1 << (width - 1 - bit)
    return result


def encode_descriptor(cw_mask, ccw_mask, kind, slot, opening, count):
    return ((cw_mask & FULL_MASK)
            | (ccw_mask & FULL_MASK) << 12
            | (kind & 3) << 24
            | (slot & 0xF) << 26
            | (1 if opening else 0) << 30
            | (count & 0xFFFF) << 32)


def decode_descriptor(word):
    return {
        "cw_mask": word & FULL_MASK,
        "ccw_mask": word >> 12 & FULL_MASK,
        "kind": word >> 24 & 3,
        "slot": word >> 26 & 0xF,
        "open": word >> 30 & 1,
        "count": word >> 32 & 0xFFFF,
    }


def sustained_rate(flits_per_round, acc_depth=ACC_DEPTH, turnaround=90):
    """256-bit operand flits a cycle for rounds of the given length."""
    return min(1.0, acc_depth * flits_per_round / (flits_per_round + turnaround))


class Stop:
    def __init__(self, acc_depth=ACC_DEPTH):
        self.acc_depth = acc_depth
        self.reset()

    def reset(self):
        self.entries = [[fp32.NEGATIVE_ZERO] * LANES for _ in range(self.acc_depth)]
        self.parity = [0] * self.acc_depth
        self.held = [0] * self.acc_depth
        self.errors = 0

    def drop_cause(self, tag):
        slot = tag & TAG_SLOT
        if slot >= self.acc_depth:
            return "slot"
        if tag & TAG_RESERVED:
            return "reserved bits"
        if bool(tag & TAG_PARITY) != bool(self.parity[slot]):
            return "parity"
        if self.held[slot]:
            return "held"
        return None

    def inject(self, tag, lanes):
        """Apply one partial; returns the drop cause or None."""
        cause = self.drop_cause(tag)
        if cause:
            self.errors += 1
            return cause
        slot = tag & TAG_SLOT
        self.entries[slot] = fp32.add_lanes(self.entries[slot], lanes)
        if tag & TAG_LAST:
            self.held[slot] = 1
        return None

    def held_bits(self):
        return sum(bit << slot for slot, bit in enumerate(self.held))

    def pass_return(self, slot, lanes):
        """Add the entry into a passing return flit, then clear the entry."""
        result = fp32.add_lanes(lanes, self.entries[slot])
        self.entries[slot] = [fp32.NEGATIVE_ZERO] * LANES
        self.held[slot] = 0
        self.parity[slot] ^= 1
        return result


class Controller:
    def __init__(self, acc_depth=ACC_DEPTH):
        self.acc_depth = acc_depth
        self.reset()

    def reset(self):
        self.slots = [FREE] * self.acc_depth
        self.parity = [0] * self.acc_depth
        self.error = 0
        self.op_count = 0
        self.drain_count = 0

    def set_error(self, name):
        self.error |= 1 << ERROR_BITS[name]

    def check_descriptor(self, word):
        """First failed head check, or None when the descriptor passes."""
        desc = decode_descriptor(word)
        if desc["count"] == 0:
            return "DESC_COUNT"
        if desc["slot"] >= self.acc_depth:
            return "DESC_SLOT"
        if desc["open"] and (desc["cw_mask"] | desc["ccw_mask"]) != FULL_MASK:
            return "DESC_MASK"
        if not desc["open"] and self.slots[desc["slot"]] != OPEN:
            return "DESC_CLOSED"
        return None

    def head(self, word):
        """Take the head descriptor.

        Returns ("drop", error name), ("wait", None) for an opening descriptor
        whose slot is not yet free, or ("send", halves), where halves lists the
        (direction, ring mask, tag) sent for each of its flits.
        """
        error = self.check_descriptor(word)
        if error:
            self.set_error(error)
            return "drop", error
        desc = decode_descriptor(word)
        slot = desc["slot"]
        if desc["open"]:
            if self.slots[slot] != FREE:
                return "wait", None
            self.slots[slot] = OPEN
        halves = []
        parity = self.parity[slot]
        if desc["cw_mask"]:
            halves.append((CW, desc["cw_mask"], operand_tag(slot, parity, CW, desc["kind"])))
        if desc["ccw_mask"]:
            halves.append((CCW, reverse_mask(desc["ccw_mask"]),
                           operand_tag(slot, parity, CCW, desc["kind"])))
        self.op_count = (self.op_count + len(halves) * desc["count"]) & 0xFFFFFFFF
        return "send", halves

    def reserve(self, held_and):
        """Slots that the status chain's held bits reserve, lowest first."""
        launched = []
        for slot in range(self.acc_depth):
            if self.slots[slot] == OPEN and held_and >> slot & 1:
                self.slots[slot] = RESERVED
                launched.append(slot)
        return launched

    def drain(self, slot):
        tag = slot | (TAG_PARITY if self.parity[slot] else 0)
        self.slots[slot] = FREE
        self.parity[slot] ^= 1
        self.drain_count = (self.drain_count + 1) & 0xFFFFFFFF
        return tag


def ring_receivers(direction, ring_mask):
    """Stops that copy a flit, in the order the flit passes them."""
    order = range(STOPS) if direction == CW else range(STOPS - 1, -1, -1)
    return [stop for position, stop in enumerate(order) if ring_mask >> position & 1]


class Ring:
    def __init__(self, acc_depth=ACC_DEPTH):
        self.stops = [Stop(acc_depth) for _ in range(STOPS)]
        self.controller = Controller(acc_depth)

    def held_and(self):
        bits = (1 << self.controller.acc_depth) - 1
        for stop in self.stops:
            bits &= stop.held_bits()
        return bits

    def inject(self, stop, tag, lanes):
        cause = self.stops[stop].inject(tag, lanes)
        if cause:
            self.controller.set_error("TILE")
        return cause

    def return_flit(self, slot):
        lanes = [fp32.NEGATIVE_ZERO] * LANES
        for stop in self.stops:
            lanes = stop.pass_return(slot, lanes)
        return lanes

    def run_round(self, descriptor, partials):
        """One whole round of a slot.

        partials[k] lists stop k's (last, lanes) in inject order. Returns the
        drained lanes and tag. The descriptor must open a free slot and every
        stop must end held, as under the groups' contract.
        """
        outcome, halves = self.controller.head(descriptor)
        if outcome != "send" or not decode_descriptor(descriptor)["open"]:
            raise ValueError("descriptor does not open a free slot: %s" % outcome)
        receivers = set()
        for direction, ring_mask, tag in halves:
            receivers.update(ring_receivers(direction, ring_mask))
        if receivers != set(range(STOPS)):
            raise ValueError("a stop sees no flit of the round")

        slot = decode_descriptor(descriptor)["slot"]
        parity = self.controller.parity[slot]
        for stop, stop_partials in enumerate(partials):
            for last, lanes in stop_partials:
                cause = self.inject(stop, inject_tag(slot, parity, last), lanes)
                if cause:
                    raise ValueError("stop %d dropped a partial (%s)" % (stop, cause))

        launched = self.controller.reserve(self.held_and())
        if launched != [slot]:
            raise ValueError("slot %d not reserved alone: %s" % (slot, launched))
        lanes = self.return_flit(slot)
        tag = self.controller.drain(slot)
        return lanes, tag


def reduce_entries(entries):
    """Ordered sum of the stops' entries, as the return flit forms it."""
    lanes = [fp32.NEGATIVE_ZERO] * LANES
    for entry in entries:
        lanes = fp32.add_lanes(lanes, entry)
    return lanes


def accumulate(partials):
    """A stop's entry after its partials, in inject order."""
    entry = [fp32.NEGATIVE_ZERO] * LANES
    for lanes in partials:
        entry = fp32.add_lanes(entry, lanes)
    return entry
