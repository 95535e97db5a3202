"""Roselite-SQRD bit-exact reference model"""

WIDTH = 20
STAGES = 16
GAIN_INV = 159188
GAIN_BITS = 18
NORM_BITS = 34
NORM_MAX = (1 << NORM_BITS) - 1
OUT_MAX = (1 << 15) - 1
OUT_MIN = -(1 << 15)
SYMBOLS = 12
ROWS = 4
COLS = 4


def wrap(value, bits=WIDTH):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def from_input(sample):
    # Q1.15 into the Q4.16 datapath
    return wrap(sample << 1)


def micro_rotate(x, y, stage, direction):
    dx = y >> stage
    dy = x >> stage
    if direction:
        return wrap(x - dx), wrap(y + dy)
    return wrap(x + dx), wrap(y - dy)


def compensate(value):
    # round half up, the shift floors
    return wrap((value * GAIN_INV + (1 << (GAIN_BITS - 1))) >> GAIN_BITS)


def vector(x, y, quadrant_stage):
    """Vectoring CORDIC: returns (magnitude, quadrant, directions)."""
    quadrant = 0
    if quadrant_stage and x < 0:
        quadrant = 1
        x, y = wrap(-x), wrap(-y)
    directions = []
    for stage in range(STAGES):
        direction = 1 if y < 0 else 0
        directions.append(direction)
        x, y = micro_rotate(x, y, stage, direction)
    return compensate(x), quadrant, tuple(directions)


def rotate(x, y, quadrant, directions):
    """Rotation CORDIC driven by the bits of a vectoring CORDIC."""
    if quadrant:
        x, y = wrap(-x), wrap(-y)
    for stage in range(STAGES):
        x, y = micro_rotate(x, y, stage, directions[stage])
    return compensate(x), compensate(y)


def square(word):
    # |w|^2 of a Q4.16 word, in the Q2.30 scale of the input norms, saturated
    re, im = word
    return min((re * re + im * im) >> 2, NORM_MAX)


def to_output(value):
    # Q4.16 to Q2.14, round half up, saturate
    rounded = (value + 2) >> 2
    if rounded > OUT_MAX:
        return OUT_MAX, True
    if rounded < OUT_MIN:
        return OUT_MIN, True
    return rounded, False


def least(norms, candidates):
    # ties go to the lowest original column index
    best = None
    for column in sorted(candidates):
        if best is None or norms[column] < norms[best]:
            best = column
    return best


def sqrd(h, y):
    """h[row][col] and y[symbol][row] are (I, Q) pairs of Q1.15 integers.

    Returns a dict with the column order, R (Q4.16), z (Q4.16) and the
    norms seen at each pivot step.
    """
    # working rows: columns 0-3 are H, 4-15 are the received vectors
    work = [[None] * (COLS + SYMBOLS) for _ in range(ROWS)]
    for row in range(ROWS):
        for col in range(COLS):
            re, im = h[row][col]
            work[row][col] = (from_input(re), from_input(im))
        for symbol in range(SYMBOLS):
            re, im = y[symbol][row]
            work[row][COLS + symbol] = (from_input(re), from_input(im))

    norms = [0] * COLS
    for col in range(COLS):
        norms[col] = sum(square(work[row][col]) for row in range(ROWS))

    remaining = list(range(COLS))
    order = []
    diagonal = [0] * ROWS
    trace = []
    for step in range(ROWS):
        pivot = least(norms, remaining)
        trace.append(tuple(norms))
        order.append(pivot)
        remaining.remove(pivot)
        others = remaining + [COLS + s for s in range(SYMBOLS)]

        # phase of each remaining row's pivot element
        magnitude = {}
        for row in range(step, ROWS):
            re, im = work[row][pivot]
            mag, quadrant, directions = vector(re, im, True)
            magnitude[row] = mag
            for col in others:
                work[row][col] = rotate(*work[row][col], quadrant, directions)
            work[row][pivot] = (mag, 0)

        # real Givens rotations of the pivot row with each row below
        top = magnitude[step]
        for row in range(step + 1, ROWS):
            top, _, directions = vector(top, magnitude[row], False)
            for col in others:
                ai, aq = work[step][col]
                bi, bq = work[row][col]
                ai, bi = rotate(ai, bi, 0, directions)
                aq, bq = rotate(aq, bq, 0, directions)
                work[step][col] = (ai, aq)
                work[row][col] = (bi, bq)
            work[step][pivot] = (top, 0)
            work[row][pivot] = (0, 0)
        diagonal[step] = top

        # norm update from the final pivot row, clamped at zero
        for col in remaining:
            norms[col] = max(norms[col] - square(work[step][col]), 0)

    r = [[(0, 0)] * ROWS for _ in range(ROWS)]
    for i in range(ROWS):
        r[i][i] = (diagonal[i], 0)
        for j in range(i + 1, ROWS):
            r[i][j] = work[i][order[j]]
    z = [[work[row][COLS + s] for row in range(ROWS)] for s in range(SYMBOLS)]
    return {"order": order, "r": r, "z": z, "norms": trace}


def field(value, bits=16):
    return value & ((1 << bits) - 1)


def pack_word(samples):
    """Four (I, Q) pairs of 16-bit values into a 128-bit word, row 0 lowest."""
    word = 0
    for row, (re, im) in enumerate(samples):
        word |= field(re) << (32 * row)
        word |= field(im) << (32 * row + 16)
    return word


def unpack_word(word):
    samples = []
    for row in range(ROWS):
        re = wrap((word >> (32 * row)) & 0xFFFF, 16)
        im = wrap((word >> (32 * row + 16)) & 0xFFFF, 16)
        samples.append((re, im))
    return samples


def result_words(result):
    """The 14 data words of a result packet and the 14 saturation flags."""
    flags = []

    def out(value):
        sample, saturated = to_output(value)
        out.hit = out.hit or saturated
        return sample

    r = result["r"]
    words = []
    fields = [
        [r[0][0][0], r[1][1][0], r[2][2][0], r[3][3][0],
         r[0][1][0], r[0][1][1], r[0][2][0], r[0][2][1]],
        [r[0][3][0], r[0][3][1], r[1][2][0], r[1][2][1],
         r[1][3][0], r[1][3][1], r[2][3][0], r[2][3][1]],
    ]
    for group in fields:
        out.hit = False
        word = 0
        for index, value in enumerate(group):
            word |= field(out(value)) << (16 * index)
        words.append(word)
        flags.append(out.hit)
    for samples in result["z"]:
        out.hit = False
        converted = [(out(re), out(im)) for re, im in samples]
        words.append(pack_word(converted))
        flags.append(out.hit)
    return words, flags


def chain_header(batch, tone, last):
    return field(batch, 8) | (field(tone, 6) << 8) | (int(last) << 16)


def result_header(batch, tone, last, order, flags):
    word = chain_header(batch, tone, last)
    for index, column in enumerate(order):
        word |= column << (24 + 2 * index)
    for index, flag in enumerate(flags):
        word |= int(flag) << (32 + index)
    return word


def tone_words(h, y):
    """The 16 data words of a tone: H columns 0-3, then symbols 0-11."""
    words = [pack_word([h[row][col] for row in range(ROWS)]) for col in range(COLS)]
    words += [pack_word(y[s]) for s in range(SYMBOLS)]
    return words


def tone_from_words(words):
    columns = [unpack_word(words[col]) for col in range(COLS)]
    h = [[columns[col][row] for col in range(COLS)] for row in range(ROWS)]
    y = [unpack_word(words[COLS + s]) for s in range(SYMBOLS)]
    return h, y
