import numpy as np

CIRCULANT = 16
ROW_BLOCKS = 4
GROUPS = 5
BLOCKS_PER_GROUP = 4
COLUMN_BLOCKS = GROUPS * BLOCKS_PER_GROUP
CODE_BITS = COLUMN_BLOCKS * CIRCULANT
CHECKS = ROW_BLOCKS * CIRCULANT
DATA_BITS = 16 * CIRCULANT
DIAGONALS = 3
TILES = 16
STEPS_PER_ITERATION = 5

SEARCH_SEED = 0x4B4C4450
SEARCH_CANDIDATES = 8_000_000


# The Tanner graph is a Cayley graph on Z4 x Z16: check (r, i) meets bit (j, k) of
# group g exactly when (r - j, i - k) = (d, -f[g][d]) for some d.  Each group is a set
# of three elements of that group, and every cycle is a closed sum of differences.

def element(d, f):
    return (d % 4, (-f) % CIRCULANT)


def differences(table):
    result = []
    for g in range(GROUPS):
        points = [element(d, table[g][d]) for d in range(DIAGONALS)]
        for a in range(DIAGONALS):
            for b in range(DIAGONALS):
                if a != b:
                    result.append(((points[a][0] - points[b][0]) % 4,
                                   (points[a][1] - points[b][1]) % CIRCULANT))
    return result


def has_four_cycle(table):
    diffs = differences(table)
    return len(set(diffs)) != len(diffs)


def six_cycles(table):
    # triangles of the check graph through check 0, less those made by one bit
    diffs = differences(table)
    members = set(diffs)
    ordered = 0
    for a in diffs:
        for b in diffs:
            if ((b[0] - a[0]) % 4, (b[1] - a[1]) % CIRCULANT) in members:
                ordered += 1
    return CHECKS * (ordered - 30) // 6


def base_matrix(table):
    base = -np.ones((ROW_BLOCKS, COLUMN_BLOCKS), dtype=int)
    for r in range(ROW_BLOCKS):
        for c in range(COLUMN_BLOCKS):
            g, j = divmod(c, BLOCKS_PER_GROUP)
            d = (r - j) % 4
            if d < DIAGONALS:
                base[r, c] = table[g][d]
    return base


def parity_check(table):
    h = np.zeros((CHECKS, CODE_BITS), dtype=np.uint8)
    base = base_matrix(table)
    for r in range(ROW_BLOCKS):
        for c in range(COLUMN_BLOCKS):
            if base[r, c] >= 0:
                for i in range(CIRCULANT):
                    h[16 * r + i, 16 * c + (i + base[r, c]) % CIRCULANT] = 1
    return h


def six_cycles_numeric(h):
    # same count from the matrix itself: closed walks of length 3 on the check graph
    shared = h.astype(np.int64) @ h.T.astype(np.int64)
    np.fill_diagonal(shared, 0)
    if shared.max() > 1:
        raise ValueError("four-cycle present")
    triangles = int(np.trace(shared @ shared @ shared)) // 6
    return triangles - CODE_BITS


def four_cycles_numeric(h):
    shared = h.astype(np.int64) @ h.T.astype(np.int64)
    np.fill_diagonal(shared, 0)
    return int((shared * (shared - 1) // 2).sum()) // 2


def gf2_rank(matrix):
    m = (np.array(matrix, dtype=np.uint8) & 1).copy()
    rows, cols = m.shape
    rank = 0
    for col in range(cols):
        pivots = np.nonzero(m[rank:, col])[0]
        if len(pivots) == 0:
            continue
        p = rank + pivots[0]
        m[[rank, p]] = m[[p, rank]]
        others = np.nonzero(m[:, col])[0]
        others = others[others != rank]
        m[others] ^= m[rank]
        rank += 1
        if rank == rows:
            break
    return rank


def gf2_inverse(matrix):
    n = matrix.shape[0]
    m = np.concatenate([np.array(matrix, dtype=np.uint8) & 1, np.eye(n, dtype=np.uint8)], axis=1)
    for col in range(n):
        pivots = np.nonzero(m[col:, col])[0]
        if len(pivots) == 0:
            raise ValueError("singular")
        p = col + pivots[0]
        m[[col, p]] = m[[p, col]]
        others = np.nonzero(m[:, col])[0]
        others = others[others != col]
        m[others] ^= m[col]
    return m[:, n:].copy()


def search(seed=SEARCH_SEED, candidates=SEARCH_CANDIDATES):
    """Random search over f[g][1], f[g][2] with f[g][0] = 0.

    Candidates are drawn in blocks of a million from numpy's default generator with
    the given seed.  Tables with a four-cycle are dropped, and the first table with the fewest
    six-cycles wins."""
    rng = np.random.default_rng(seed)
    best = None
    histogram = {}
    girth6 = 0
    chunk = 1_000_000
    for start in range(0, candidates, chunk):
        size = min(chunk, candidates - start)
        free = rng.integers(0, CIRCULANT, size=(size, GROUPS, 2))
        f1 = free[:, :, 0]
        f2 = free[:, :, 1]

        # girth 6: the ten diagonal-1 differences distinct, the five diagonal-2 ones apart from their negatives
        step = np.concatenate([f1, (f2 - f1) % 16], axis=1)
        distinct = np.all(np.diff(np.sort(step, axis=1), axis=1) != 0, axis=1)
        classes = np.minimum(f2, (-f2) % 16)
        valid_across = np.all((f2 != 0) & (f2 != 8), axis=1)
        distinct_across = np.all(np.diff(np.sort(classes, axis=1), axis=1) != 0, axis=1)
        survivors = np.nonzero(distinct & valid_across & distinct_across)[0]
        girth6 += len(survivors)

        for index in survivors:
            table = [[0, int(f1[index, g]), int(f2[index, g])] for g in range(GROUPS)]
            if has_four_cycle(table):
                raise AssertionError("girth filter let a four-cycle through")
            count = six_cycles(table)
            histogram[count] = histogram.get(count, 0) + 1
            if best is None or count < best[1]:
                best = (table, count, start + int(index))
    return {
        "table": best[0],
        "six_cycles": best[1],
        "index": best[2],
        "candidates": candidates,
        "girth6": girth6,
        "histogram": dict(sorted(histogram.items())),
        "seed": seed,
    }


class Code:
    def __init__(self, table):
        self.table = [list(row) for row in table]
        self.h = parity_check(self.table)
        self.data_part = self.h[:, :DATA_BITS]
        self.parity_part = self.h[:, DATA_BITS:]
        self.parity_inverse = gf2_inverse(self.parity_part)
        self.parity_map = (self.parity_inverse.astype(np.int64) @ self.data_part.astype(np.int64)) % 2
        self.parity_map = self.parity_map.astype(np.uint8)

    def encode(self, data):
        data = np.asarray(data, dtype=np.uint8) & 1
        parity = (self.parity_map.astype(np.int64) @ data.astype(np.int64)) % 2
        return np.concatenate([data, parity.astype(np.uint8)])


def edge_bit(table, r, i, e):
    # bit index (internal numbering) of edge e of check i in row block r
    g, d = divmod(e, DIAGONALS)
    j = (r - d) % 4
    c = 4 * g + j
    return 16 * c + (i + table[g][d]) % CIRCULANT


def rotate_blocks(word_bits, m):
    """Original order -> internal order of tile with rotation m (bits or LLR list of 320)."""
    out = [None] * CODE_BITS
    for g in range(GROUPS):
        for j in range(4):
            src = 4 * g + (j - m) % 4
            dst = 4 * g + j
            out[16 * dst:16 * dst + 16] = word_bits[16 * src:16 * src + 16]
    return out


def automorphism(word, m=1):
    """y^m applied to an original-order codeword: block (g, j) moves to (g, j + m)."""
    out = [None] * CODE_BITS
    for g in range(GROUPS):
        for j in range(4):
            src = 4 * g + j
            dst = 4 * g + (j + m) % 4
            out[16 * dst:16 * dst + 16] = list(word[16 * src:16 * src + 16])
    return out


def schedule(m, s):
    """The five steps of a tile as sets of original column blocks."""
    steps = []
    for k in range(STEPS_PER_ITERATION):
        blocks = set()
        for q in range(4):
            c = (s + 4 * k + q) % COLUMN_BLOCKS
            g, j = divmod(c, 4)
            blocks.add(4 * g + (j - m) % 4)
        steps.append(frozenset(blocks))
    return tuple(steps)


def distinct_schedules():
    return len({schedule(m, s) for m in range(4) for s in range(COLUMN_BLOCKS)})


def tile_table():
    """Tile 0 keeps the plain order.  Tiles 1..15 take the fifteen starts that are not
    group aligned, in increasing order, with the rotation stepping through 0..3."""
    unaligned = [s for s in range(COLUMN_BLOCKS) if s % 4 != 0]
    table = [(0, 0)]
    for t in range(1, TILES):
        table.append((t % 4, unaligned[t - 1]))
    return table


def check_tile_table(table):
    schedules = [schedule(m, s) for m, s in table]
    aligned = sum(1 for _, s in table if s % 4 == 0)
    return len(set(schedules)) == len(table) and aligned <= 1
