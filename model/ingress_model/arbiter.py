from dataclasses import dataclass

from .constants import CALENDAR_SLOTS, DEFAULT_WEIGHT, GROUPS, PORTS


@dataclass
class Head:
    """Head staging entry of one port as the top sees it."""

    group: int
    urgent: bool = False
    granted_last_cycle: bool = False

    def placeable(self):
        return not self.granted_last_cycle


def urgent_groups(heads):
    return {head.group for head in heads if head and head.urgent and head.placeable()}


def eligibility(next_groups, pause, heads):
    """Per-port eligibility and the ports held back by urgency.

    next_groups[p] is the group of the port's oldest descriptor, or None without one.
    """
    waiting = urgent_groups(heads)
    eligible = []
    held_back = []
    for port, group in enumerate(next_groups):
        ready = group is not None and not (pause >> port) & 1
        eligible.append(ready and group not in waiting)
        held_back.append(ready and group in waiting)
    return eligible, held_back


class SlotArbiter:
    """64-slot calendar with weighted reassignment of idle or paused slots."""

    def __init__(self):
        self.calendar = [slot % PORTS for slot in range(CALENDAR_SLOTS)]
        self.weights = [DEFAULT_WEIGHT] * PORTS
        self.last_reassigned = PORTS - 1

    def grant(self, slot, eligible):
        """Return (port, reassigned) for one cycle, or (None, False)."""
        owner = self.calendar[slot % CALENDAR_SLOTS]
        if eligible[owner]:
            return owner, False
        candidates = [port for port in range(PORTS) if eligible[port] and self.weights[port] > 0]
        if not candidates:
            return None, False
        best = max(self.weights[port] for port in candidates)
        for step in range(1, PORTS + 1):
            port = (self.last_reassigned + step) % PORTS
            if port in candidates and self.weights[port] == best:
                self.last_reassigned = port
                return port, True
        raise AssertionError("unreachable")


class BankScheduler:
    """Places up to one write per group in the groups that the read leaves free."""

    def __init__(self):
        self.last = [PORTS - 1] * GROUPS

    def place(self, read_group, heads):
        """Return {group: port} for this cycle's writes."""
        placed = {}
        for group in range(GROUPS):
            if group == read_group:
                continue
            candidates = [
                port for port, head in enumerate(heads)
                if head and head.group == group and head.placeable()
            ]
            urgent = [port for port in candidates if heads[port].urgent]
            pool = urgent or candidates
            if not pool:
                continue
            for step in range(1, PORTS + 1):
                port = (self.last[group] + step) % PORTS
                if port in pool:
                    placed[group] = port
                    self.last[group] = port
                    break
        return placed
