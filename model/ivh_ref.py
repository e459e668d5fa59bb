"""Transaction-level reference model of what Bombarral-IVH shows at its ports.

Events are applied in list order. An acknowledge listed before an ingress
message was sampled before that message was accepted, which decides the match
flag. run() returns the state of the last reset epoch, with the earlier epochs
under "earlier_epochs".
"""

import json
import sys
from collections import deque

STOPS = 8
SEQ_MASK = 0xFFFF
LINE_MASK = (1 << 46) - 1
PAYLOAD_MASK = (1 << 79) - 1
NO_STAMP = 0xFFFF


def at_or_before(a, b):
    """True when number a is at or before number b in the 16-bit order."""
    return ((b - a) & SEQ_MASK) < 0x8000


def stamp_field(number):
    """Completion stamp of a sync that follows invalidation number (-1 for none)."""
    return NO_STAMP if number < 0 else number & SEQ_MASK


class Hub:
    """One reset epoch, from the release of rst_n to the next assertion."""

    def __init__(self, rail_good=True):
        self.count = 0                                 # invalidations numbered, without wrap
        self.isolate = False
        self.draining = False
        self.rail_good = rail_good
        self.enable = [True] * STOPS
        self.tables = [deque() for _ in range(STOPS)]      # outstanding (number, line), oldest first
        self.lines = [{} for _ in range(STOPS)]        # outstanding count of each line
        self.deliveries = [[] for _ in range(STOPS)]
        self.syncs = []                                # waiting (number of the stamp, tag)
        self.completions = []
        self.ack_errors = [0] * STOPS
        self.ingress_error = 0
        self.local_acks = 0

    @property
    def ring_on(self):
        return self.rail_good and (not self.isolate or self.draining)

    # INGRESS
    def check_ingress_open(self):
        if self.draining:
            raise ValueError("ingress is held while the ring drains")

    def invalidation(self, payload):
        self.check_ingress_open()
        payload &= PAYLOAD_MASK
        number = self.count
        self.count += 1
        if not self.ring_on:
            self.local_acks = (self.local_acks + 1) & SEQ_MASK
            return
        line = payload & LINE_MASK
        for s in range(STOPS):
            if not self.enable[s]:
                continue
            match = self.lines[s].get(line, 0) > 0
            self.tables[s].append((number, line))
            self.lines[s][line] = self.lines[s].get(line, 0) + 1
            self.deliveries[s].append({"seq": number & SEQ_MASK, "payload": payload, "match": match})

    def sync(self, tag):
        self.check_ingress_open()
        self.syncs.append((self.count - 1, tag & SEQ_MASK))
        self.settle()

    def reserved(self):
        self.check_ingress_open()
        self.ingress_error = 1

    # AGENTS
    def ack(self, s, seq):
        if not self.ring_on or not self.enable[s]:
            return
        table = self.tables[s]
        if table and table[0][0] & SEQ_MASK == seq & SEQ_MASK:
            _, line = table.popleft()
            self.lines[s][line] -= 1
            self.settle()
        else:
            self.ack_errors[s] = 1

    def ack_all(self):
        for s in range(STOPS):
            while self.tables[s]:
                self.ack(s, self.tables[s][0][0] & SEQ_MASK)

    def set_enable(self, s, value):
        self.enable[s] = bool(value)
        if not value:
            self.clear_stop(s)
        self.settle()

    # POWER
    def set_isolate(self, value):
        value = bool(value)
        if value and not self.isolate and self.ring_on:
            self.draining = True
        self.isolate = value
        if not value:
            self.draining = False
        self.settle()

    def set_rail(self, good):
        if not good and self.ring_on:
            # ring contents count as acknowledged, and undelivered ones may or may not arrive
            for s in range(STOPS):
                pending = len(self.tables[s])
                for flit in self.deliveries[s][len(self.deliveries[s]) - pending:]:
                    flit["optional"] = True
                self.clear_stop(s)
            self.draining = False
        self.rail_good = bool(good)
        self.settle()

    def clear_stop(self, s):
        self.tables[s] = deque()
        self.lines[s] = {}

    # COMPLETION
    # Numbers are kept without wrap, so the order holds however many are outstanding.
    def held(self, stamp):
        return any(table and table[0][0] <= stamp for table in self.tables)

    def settle(self):
        while self.syncs:
            stamp, tag = self.syncs[0]
            if self.ring_on and self.held(stamp):
                break
            self.syncs.pop(0)
            self.completions.append({"stamp": stamp_field(stamp), "tag": tag})
        if self.draining and not any(self.tables) and not self.syncs:
            self.draining = False

    def result(self):
        return {
            "deliveries": self.deliveries,
            "completions": self.completions,
            "waiting_syncs": [{"stamp": stamp_field(stamp), "tag": tag} for stamp, tag in self.syncs],
            "next_seq": self.count & SEQ_MASK,
            "local_acks": self.local_acks,
            "ack_errors": self.ack_errors,
            "ingress_error": self.ingress_error,
        }


def run(events):
    """Apply the events in order and return the last epoch's expectations."""
    earlier = []
    hub = Hub()
    for event in events:
        kind = event["event"]
        for _ in range(event.get("repeat", 1)):
            if kind == "inv":
                hub.invalidation(event["payload"])
            elif kind == "sync":
                hub.sync(event["tag"])
            elif kind == "reserved":
                hub.reserved()
            elif kind == "ack":
                hub.ack(event["stop"], event["seq"])
            elif kind == "ack_all":
                hub.ack_all()
            elif kind == "enable":
                hub.set_enable(event["stop"], event["value"])
            elif kind == "isolate":
                hub.set_isolate(event["value"])
            elif kind == "rail":
                hub.set_rail(event["good"])
            elif kind == "reset":
                earlier.append(hub.result())
                hub = Hub(rail_good=hub.rail_good)
            else:
                raise ValueError(f"unknown event {kind}")
    result = hub.result()
    result["earlier_epochs"] = earlier
    return result


def main(argv):
    with open(argv[1]) as handle:
        case = json.load(handle)
    json.dump(run(case["events"]), sys.stdout, indent=1)
    print()


if __name__ == "__main__":
    main(sys.argv)
