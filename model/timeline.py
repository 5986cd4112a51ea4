import bisect


class Timeline:
    """A register value over cycles, where a change may land anywhere in a window of cycles."""

    def __init__(self, initial):
        self.initial = initial
        self.changes = []

    def set(self, first, value, last=None):
        bisect.insort(self.changes, (first, first if last is None else last, value))

    def possible_at(self, cycle):
        values = {self.initial}
        for first, last, value in self.changes:
            if first > cycle:
                break
            if cycle > last:
                values = {value}
            else:
                values = values | {value}
        return values

    def possible(self, first, last):
        values = set()
        for cycle in range(first, last + 1):
            values |= self.possible_at(cycle)
        return values
