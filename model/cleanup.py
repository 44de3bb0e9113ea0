# ==========================================================================
# cleanup.py   Threshold, k-of-9 filter and run extraction
# ==========================================================================

FILTER_REACH  = 4
RUNS_PER_LINE = 256


def clean_mask(scores, threshold, k):
    raw = [1 if score > threshold else 0 for score in scores]
    length = len(raw)
    prefix = [0]
    for bit in raw:
        prefix.append(prefix[-1] + bit)

    mask = []
    for x in range(length):
        low = max(0, x - FILTER_REACH)
        high = min(length, x + FILTER_REACH + 1)
        mask.append(1 if prefix[high] - prefix[low] >= k else 0)
    return mask


def find_runs(scores, mask):
    runs = []
    first = None
    for x, bit in enumerate(mask + [0]):
        if bit and first is None:
            first = x
        elif not bit and first is not None:
            runs.append((first, x - 1, max(scores[first:x])))
            first = None
    return runs


def line_runs(scores, threshold, k):
    """Return the runs kept for the merger and the number dropped beyond the limit."""
    runs = find_runs(scores, clean_mask(scores, threshold, k))
    return runs[:RUNS_PER_LINE], max(0, len(runs) - RUNS_PER_LINE)
