# Window decoder, bit-true

import numpy as np

from .code import COLUMNS, GATHER, M, ROWS, Z, check_position_fails

ITERATIONS = 3
ABSENT, RETIRED, LIVE = 0, 1, 2


def layers(length):
    """Layer order of one frame as (step, check position, row).

    The tail pass is listed as step L, in which every position is retired.
    """
    order = []
    for k in range(length):
        top = min(k + 3, length + 1)
        for _ in range(ITERATIONS):
            for j in range(top, k - 1, -1):
                for r in (2, 1, 0):
                    order.append((k, j, r))
    for j in (length + 1, length):
        for r in (2, 1, 0):
            order.append((length, j, r))
    return order


def edge_kind(length, k, j, r, c, m=M):
    p = j - m[r][c]
    if p < 0 or p >= length:
        return ABSENT, p
    if p < k:
        return RETIRED, p
    return LIVE, p


def shared_blocks(length, m=M):
    """Consecutive layer pairs in which the second reads a block that the first writes."""
    order = np.array(layers(length))
    step, check, row = order.T
    position = check[:, None] - np.asarray(m)[row]
    column = np.broadcast_to(np.arange(COLUMNS), position.shape)
    block = position * COLUMNS + column
    present = (position >= 0) & (position < length)
    written = np.where(present & (position >= step[:, None]), block, -1)
    read = np.where(present, block, -2)
    meet = written[:-1, :, None] == read[1:, None, :]
    clashes = []
    for n in np.nonzero(meet.any(axis=(1, 2)))[0]:
        common = sorted({divmod(int(x), COLUMNS) for x in written[n][meet[n].any(axis=1)]})
        clashes.append((tuple(order[n].tolist()), tuple(order[n + 1].tolist()), common))
    return clashes


def sat(value, limit):
    return np.clip(value, -limit, limit)


class Records:
    """Two-minimum records of every check node of a frame batch."""

    def __init__(self, frames, length):
        shape = (length + 2, ROWS, Z, frames)
        self.min1 = np.full(shape, 63, dtype=np.int16)
        self.min2 = np.full(shape, 63, dtype=np.int16)
        self.index = np.zeros(shape, dtype=np.int16)
        self.signs = np.zeros((length + 2, ROWS, COLUMNS, Z, frames), dtype=bool)
        self.fresh = np.ones((length + 2, ROWS), dtype=bool)

    def messages(self, j, r, offset):
        """R(c) of every edge of row r of check position j, shape (12, 192, frames)."""
        columns = np.arange(COLUMNS, dtype=np.int16)[:, None, None]
        magnitude = np.where(self.index[j, r] == columns, self.min2[j, r], self.min1[j, r])
        magnitude = np.maximum(magnitude - offset, 0)
        signs = self.signs[j, r]
        negative = np.logical_xor.reduce(signs, axis=0) ^ signs
        return np.where(negative, -magnitude, magnitude).astype(np.int16)


def decode(posterior, offset, extrinsic_retired=False):
    """Decode a batch of frames.

    posterior: initial P, shape (frames, L, 12, 192). offset: scalar or one per
    frame. extrinsic_retired subtracts the last written message on retired edges,
    which the hardware does not do; it is kept for comparison only.
    Returns (decisions, check position fails, final P).
    """
    frames, length = np.shape(posterior)[:2]
    posterior = np.moveaxis(np.asarray(posterior, dtype=np.int16), 0, -1).copy()
    offset = np.broadcast_to(np.asarray(offset, dtype=np.int16), (frames,))
    records = Records(frames, length)
    if extrinsic_retired:
        written = np.zeros((length + 2, ROWS, COLUMNS, Z, frames), dtype=np.int16)

    for k, j, r in layers(length):
        if k == length:
            break
        fresh = records.fresh[j, r]
        q = np.empty((COLUMNS, Z, frames), dtype=np.int16)
        kinds = []
        if not fresh:
            r_old = records.messages(j, r, offset)

        # Form the edge messages
        for c in range(COLUMNS):
            kind, p = edge_kind(length, k, j, r, c)
            kinds.append((kind, p))
            if kind == ABSENT:
                q[c] = 127
                continue
            value = posterior[p, c, GATHER[r][c]]
            if kind == RETIRED:
                if extrinsic_retired:
                    value = sat(value - written[j, r, c], 127)
                q[c] = value
                continue
            q[c] = value if fresh else sat(value - r_old[c], 127)

        # Update the record edge by edge
        min1 = np.full((Z, frames), 63, dtype=np.int16)
        min2 = np.full((Z, frames), 63, dtype=np.int16)
        index = np.zeros((Z, frames), dtype=np.int16)
        for c in range(COLUMNS):
            magnitude = np.minimum(np.abs(q[c]), 63)
            first = magnitude < min1
            second = ~first & (magnitude < min2)
            min2 = np.where(first, min1, np.where(second, magnitude, min2))
            min1 = np.where(first, magnitude, min1)
            index = np.where(first, c, index)
        records.min1[j, r] = min1
        records.min2[j, r] = min2
        records.index[j, r] = index
        records.signs[j, r] = q < 0
        records.fresh[j, r] = False

        # Write back the live edges
        r_new = records.messages(j, r, offset)
        for c, (kind, p) in enumerate(kinds):
            if kind != LIVE:
                continue
            posterior[p, c, GATHER[r][c]] = sat(q[c] + r_new[c], 127)
            if extrinsic_retired:
                written[j, r, c] = r_new[c]

    posterior = np.moveaxis(posterior, -1, 0)
    decisions = (posterior < 0).astype(np.uint8)
    return decisions, check_position_fails(decisions), posterior


def position_fails(check_fails):
    """Position p fails when check position p, p + 1 or p + 2 fails."""
    return check_fails[..., :-2] | check_fails[..., 1:-1] | check_fails[..., 2:]
