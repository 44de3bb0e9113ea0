# ==========================================================================
# blob_merger.py   Label merge, blob records, close and emit
# ==========================================================================

from dataclasses import dataclass

LABELS       = 256
LINE_NUMBERS = 1 << 16
AREA_LIMIT   = (1 << 24) - 1


@dataclass
class Record:
    x_min: int
    x_max: int
    y_min: int
    y_max: int
    area: int
    peak: int


@dataclass
class StoredRun:
    first: int
    last: int
    label: int


@dataclass
class Descriptor:
    record: Record
    split: bool = False
    flush: bool = False


def distance(y, line):
    return (y - line) % LINE_NUMBERS


def merge_records(a, b, y):
    """Merge two records at scored line y; None is the empty record."""
    if a is None:
        return b
    if b is None:
        return a
    return Record(
        x_min=min(a.x_min, b.x_min),
        x_max=max(a.x_max, b.x_max),
        y_min=a.y_min if distance(y, a.y_min) >= distance(y, b.y_min) else b.y_min,
        y_max=a.y_max if distance(y, a.y_max) <= distance(y, b.y_max) else b.y_max,
        area=min(AREA_LIMIT, a.area + b.area),
        peak=max(a.peak, b.peak),
    )


def touches(stored, first, last):
    return stored.first <= last + 1 and stored.last + 1 >= first


class BlobMerger:

    def __init__(self):
        self.clear()

    def clear(self):
        self.parent = {}
        self.records = {}
        self.free = list(range(LABELS))
        self.previous = []

    def root(self, label):
        while self.parent[label] != label:
            label = self.parent[label]
        return label

    def open_blobs(self):
        return list(self.parent)

    # ----------------------------------------------------------------------
    # Runs of one scored line and its line end
    # ----------------------------------------------------------------------

    def line(self, y, runs, height_limit):
        """Merge the runs of line y and close it; return (descriptors, runs dropped)."""
        current = []
        seen = set()
        dropped = 0

        for first, last, peak in runs:
            record = Record(first, last, y, y, last - first + 1, peak)
            roots = []
            for stored in self.previous:
                if touches(stored, first, last):
                    root = self.root(stored.label)
                    if root not in roots:
                        roots.append(root)

            if not roots:
                if not self.free:
                    dropped += 1
                    continue
                label = self.free.pop(0)
                self.parent[label] = label
                self.records[label] = record
            else:
                label = roots[0]
                for other in roots[1:]:
                    self.parent[other] = label
                    self.records[label] = merge_records(self.records[label], self.records[other], y)
                self.records[label] = merge_records(self.records[label], record, y)

            current.append(StoredRun(first, last, label))
            seen.add(label)

        descriptors = []

        # Close
        closed = set()
        for stored in self.previous:
            root = self.root(stored.label)
            if root in seen or root in closed:
                continue
            closed.add(root)
            if self.records[root] is not None:
                descriptors.append(Descriptor(self.records[root]))

        # Rewrite and split
        for stored in current:
            stored.label = self.root(stored.label)
            record = self.records[stored.label]
            if height_limit and record is not None:
                if (y - record.y_min + 1) % LINE_NUMBERS >= height_limit:
                    descriptors.append(Descriptor(record, split=True))
                    self.records[stored.label] = None

        # Free
        for label in list(self.parent):
            if label in closed or self.parent[label] != label:
                del self.parent[label]
                del self.records[label]
                self.free.append(label)

        self.previous = current
        return descriptors, dropped

    # ----------------------------------------------------------------------
    # Flush end
    # ----------------------------------------------------------------------

    def flush(self):
        descriptors = []
        closed = set()
        for stored in self.previous:
            root = self.root(stored.label)
            if root in closed:
                continue
            closed.add(root)
            if self.records[root] is not None:
                descriptors.append(Descriptor(self.records[root], flush=True))
        self.clear()
        return descriptors
