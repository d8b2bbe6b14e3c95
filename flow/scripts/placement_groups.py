# -----------------------------------------------------------------------------
# placement_groups.py  Location groups for buffer and gate splitting
# -----------------------------------------------------------------------------
import math


def position(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def slices(items, group_size):
    """Groups of at most group_size (item, (x, y)) pairs, cut in columns and then rows."""
    count = math.ceil(len(items) / group_size)
    columns = max(1, round(math.sqrt(count)))
    per_column = math.ceil(count / columns) * group_size
    ordered = sorted(items, key=lambda item: item[1][0])
    groups = []
    for start in range(0, len(ordered), per_column):
        column = sorted(ordered[start:start + per_column], key=lambda item: item[1][1])
        parts = math.ceil(len(column) / group_size)
        size = math.ceil(len(column) / parts)
        for first in range(0, len(column), size):
            groups.append(column[first:first + size])
    return groups


def centre(group):
    x = sum(point[0] for _, point in group) // len(group)
    y = sum(point[1] for _, point in group) // len(group)
    return x, y


def compact(items, group_size, span):
    """Groups of at most group_size whose bounding box has a half perimeter of
    at most span, by halving the longer side until both hold."""
    xs = [point[0] for _, point in items]
    ys = [point[1] for _, point in items]
    width = max(xs) - min(xs)
    height = max(ys) - min(ys)
    if len(items) <= group_size and width + height <= span or len(items) == 1:
        return [items]
    axis = 0 if width >= height else 1
    ordered = sorted(items, key=lambda item: item[1][axis])
    half = len(ordered) // 2
    return compact(ordered[:half], group_size, span) + compact(ordered[half:], group_size, span)
