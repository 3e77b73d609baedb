import random
import sys

COLUMNS = 128
ROW_TAPS = 7
ROW_COEFFICIENTS = (ROW_TAPS + 1) // 2
COLUMN_COEFFICIENTS = 5
BASES = 4
MASK24 = (1 << 24) - 1
UNITY_DOSE = 32768

DOSE = 0
OFFSET_X = 1
OFFSET_Y = 2


def saturate(value, low, high):
    return max(low, min(high, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


class StripeConfig:
    def __init__(self, height, origin_x, origin_y, x_shift, y_shift,
                 row_coefficients, column_coefficients, weights):
        if not 2 <= height <= 128:
            raise ValueError("stripe height must be 2 to 128")
        if not (0 <= x_shift <= 15 and 0 <= y_shift <= 15):
            raise ValueError("pitch shifts are 4 bits")
        self.height = height
        self.origin_x = origin_x & MASK24
        self.origin_y = origin_y & MASK24
        self.x_shift = x_shift
        self.y_shift = y_shift
        self.row_coefficients = [list(c) for c in row_coefficients]
        self.column_coefficients = [list(c) for c in column_coefficients]
        # weights[tile][quantity][basis], signed 10 bits
        self.weights = weights
        for coefficients in self.row_coefficients + self.column_coefficients:
            for value in coefficients:
                if not 0 <= value <= 4095:
                    raise ValueError("coefficients are 12 bits unsigned")

    @property
    def pitch_register(self):
        return self.x_shift | (self.y_shift << 8)


# row pass

def row_pass(density_row, row_coefficients):
    taps = len(row_coefficients[0]) - 1
    padded = [0] * taps + list(density_row) + [0] * taps
    result = []
    for basis in range(BASES):
        a = row_coefficients[basis]
        outputs = []
        for column in range(COLUMNS):
            centre = column + taps
            total = a[0] * padded[centre]
            for k in range(1, taps + 1):
                total += a[k] * (padded[centre - k] + padded[centre + k])
            outputs.append(total >> 12)
        result.append(outputs)
    return result


# column pass

def column_terms(row_outputs, column_coefficients, height, basis, coarse_row):
    # (density row, terms by column) in the order in which the rows arrive
    h = column_coefficients[basis]
    terms = []
    for i in range(max(0, 2 * coarse_row - 4), min(2 * height, 2 * coarse_row + 5)):
        coefficient = h[abs(i - 2 * coarse_row)]
        terms.append((i, [(value * coefficient) >> 8 for value in row_outputs[i][basis]]))
    return terms


def column_pass(row_outputs, column_coefficients, height, eco=False):
    # row_outputs[i][basis][column] for density rows i = 0 .. 2H-1
    # The base revision wraps every add at 2^24, the ECO revision limits it to 2^24 - 1.
    sums = [[[0] * COLUMNS for _ in range(height)] for _ in range(BASES)]
    for basis in range(BASES):
        for coarse_row in range(height):
            target = sums[basis][coarse_row]
            for _, terms in column_terms(row_outputs, column_coefficients, height, basis, coarse_row):
                for column in range(COLUMNS):
                    total = target[column] + terms[column]
                    target[column] = min(total, MASK24) if eco else total & MASK24
    return sums


def overflowing_adds(row_outputs, column_coefficients, height):
    # (basis, coarse row, column, "write" or "emit") for each add above 2^24 - 1
    # The last term of coarse row j <= H-3 comes with density row 2j+4 and is emitted
    # rather than written back. Rows H-2 and H-1 are emitted after the last density
    # row with no further term, so their adds are all written back.
    events = []
    for basis in range(BASES):
        for coarse_row in range(height):
            terms = column_terms(row_outputs, column_coefficients, height, basis, coarse_row)
            running = list(terms[0][1])
            for i, values in terms[1:]:
                kind = "emit" if i == 2 * coarse_row + 4 else "write"
                for column in range(COLUMNS):
                    total = running[column] + values[column]
                    if total > MASK24:
                        events.append((basis, coarse_row, column, kind))
                    running[column] = min(total, MASK24)
    return events


# field combination

def tile_index(coarse_row, column):
    return 16 * (coarse_row >> 3) + (column >> 3)


def combine(sums, weights, height):
    field = []
    for coarse_row in range(height):
        row = []
        for column in range(COLUMNS):
            w = weights[tile_index(coarse_row, column)]
            totals = [sum(sums[basis][coarse_row][column] * w[quantity][basis] for basis in range(BASES))
                      for quantity in (DOSE, OFFSET_X, OFFSET_Y)]
            dose_factor = saturate(UNITY_DOSE + (totals[DOSE] >> 16), 0, 65535)
            offset_x = saturate(totals[OFFSET_X] >> 16, -32768, 32767)
            offset_y = saturate(totals[OFFSET_Y] >> 16, -32768, 32767)
            row.append((dose_factor, offset_x, offset_y))
        field.append(row)
    return field


def field_word(node):
    dose_factor, offset_x, offset_y = node
    return ((offset_y & 0xFFFF) << 32) | ((offset_x & 0xFFFF) << 16) | dose_factor


def stripe_row_outputs(config, density):
    # density[i][column] for density rows i = 0 .. 2H-1
    if len(density) != 2 * config.height:
        raise ValueError("density must have 2H rows")
    return [row_pass(density[i], config.row_coefficients) for i in range(2 * config.height)]


def stripe_field(config, density, eco=False):
    row_outputs = stripe_row_outputs(config, density)
    sums = column_pass(row_outputs, config.column_coefficients, config.height, eco)
    return combine(sums, config.weights, config.height)


def stripe_overflows(config, density):
    # the ECO revision's OVERFLOW flag is set by a stripe exactly when this list is not empty
    return overflowing_adds(stripe_row_outputs(config, density), config.column_coefficients, config.height)


# shot correction

def shot_fields(shot):
    return shot & MASK24, (shot >> 24) & MASK24, (shot >> 48) & 0xFFFF


def make_shot(x, y, dose):
    return ((dose & 0xFFFF) << 48) | ((y & MASK24) << 24) | (x & MASK24)


def shot_cell(shot, config):
    x, y, _ = shot_fields(shot)
    shift_x = 8 + config.x_shift
    shift_y = 8 + config.y_shift
    u = (x - config.origin_x) & MASK24
    v = (y - config.origin_y) & MASK24
    column = min(u >> shift_x, COLUMNS - 1)
    fraction_x = (u >> (shift_x - 8)) & 255
    row = min(v >> shift_y, config.height - 1)
    fraction_y = (v >> (shift_y - 8)) & 255
    return row, column, fraction_x, fraction_y


def interpolate(p00, p01, p10, p11, fraction_x, fraction_y):
    q0 = p00 + (((p01 - p00) * fraction_x) >> 8)
    q1 = p10 + (((p11 - p10) * fraction_x) >> 8)
    return q0 + (((q1 - q0) * fraction_y) >> 8)


def correct_shot(shot, field, config):
    x, y, dose = shot_fields(shot)
    row, column, fraction_x, fraction_y = shot_cell(shot, config)
    next_column = min(column + 1, COLUMNS - 1)
    next_row = min(row + 1, config.height - 1)
    corners = (field[row][column], field[row][next_column],
               field[next_row][column], field[next_row][next_column])
    values = [interpolate(*(corner[quantity] for corner in corners), fraction_x, fraction_y)
              for quantity in (DOSE, OFFSET_X, OFFSET_Y)]
    dose_factor, offset_x, offset_y = values
    corrected_dose = min((dose * dose_factor) >> 15, 65535)
    return make_shot(x + offset_x, y + offset_y, corrected_dose)


def expected_shot(shot, field, config, in_order):
    # a shot outside [floor, limit] leaves unchanged
    if not in_order:
        return shot
    return correct_shot(shot, field, config)


# weight words

BANK_FIELDS = (
    ((DOSE, 0), (DOSE, 1), (DOSE, 2), (DOSE, 3), (OFFSET_X, 0), (OFFSET_X, 1)),
    ((OFFSET_X, 2), (OFFSET_X, 3), (OFFSET_Y, 0), (OFFSET_Y, 1), (OFFSET_Y, 2), (OFFSET_Y, 3)),
)


def pack_weights(tile_weights):
    words = []
    for fields in BANK_FIELDS:
        word = 0
        for position, (quantity, basis) in enumerate(fields):
            word |= (tile_weights[quantity][basis] & 0x3FF) << (10 * position)
        words.append(word)
    return words


def unpack_weights(words):
    tile_weights = [[0] * BASES for _ in range(3)]
    for bank, fields in enumerate(BANK_FIELDS):
        for position, (quantity, basis) in enumerate(fields):
            tile_weights[quantity][basis] = to_signed(words[bank] >> (10 * position), 10)
    return tile_weights


# self test

def check(condition, message):
    if not condition:
        raise AssertionError(message)


def flat_config(height, row_coefficients, column_coefficients, weight):
    weights = [[[weight[q][b] for b in range(BASES)] for q in range(3)] for _ in range(256)]
    return StripeConfig(height, 0, 0, 0, 0, row_coefficients, column_coefficients, weights)


def test_single_node():
    # one density node of 4096 at row 2, column 10, only basis 0 active
    row_coefficients = [[4096 - 1, 100, 0, 0, 7]] + [[0] * 5] * 3
    column_coefficients = [[256, 128, 64, 0, 3]] + [[0] * 5] * 3
    weight = [[65, 0, 0, 0], [-1, 0, 0, 0], [0, 0, 0, 0]]
    config = flat_config(3, row_coefficients, column_coefficients, weight)
    density = [[0] * COLUMNS for _ in range(6)]
    density[2][10] = 4096
    row_outputs = row_pass(density[2], row_coefficients)
    check(row_outputs[0][10] == 4095, "row pass centre")
    check(row_outputs[0][9] == 100 and row_outputs[0][11] == 100, "row pass tap 1")
    check(row_outputs[0][6] == 7 and row_outputs[0][14] == 7, "row pass tap 4")
    check(row_outputs[0][8] == 0 and row_outputs[1][10] == 0, "row pass zero taps")
    sums = column_pass([row_pass(density[i], row_coefficients) for i in range(6)], column_coefficients, 3)
    # coarse row j takes density row 2 with h[|2 - 2j|]: j=0 -> h2, j=1 -> h0, j=2 -> h2
    check(sums[0][0][10] == (4095 * 64) >> 8, "column pass row 0")
    check(sums[0][1][10] == (4095 * 256) >> 8, "column pass row 1")
    check(sums[0][2][10] == (4095 * 64) >> 8, "column pass row 2")
    check(sums[0][1][9] == (100 * 256) >> 8, "column pass neighbour")
    field = combine(sums, config.weights, 3)
    # A[dose] = 4095 * 65 = 266175, >> 16 = 4; A[x] = -4095 >> 16 = -1
    check(field[1][10] == (32768 + 4, -1, 0), "field combination %r" % (field[1][10],))
    check(field[1][20] == (32768, 0, 0), "empty node")
    check(field_word(field[1][10]) == (0xFFFF << 16) | 32772, "field word")


def test_edges_and_wrap():
    # the left neighbour of column 0 and the right of column 127 are zero
    row_coefficients = [[0, 4095, 0, 0, 0]] * 4
    row = [1000] * COLUMNS
    outputs = row_pass(row, row_coefficients)
    check(outputs[0][0] == (4095 * 1000) >> 12, "left edge")
    check(outputs[0][127] == (4095 * 1000) >> 12, "right edge")
    check(outputs[0][64] == (4095 * 2000) >> 12, "interior")
    # largest row output fits in 20 bits, and large column terms wrap at 24 bits
    full = [[4095] * 5] * 4
    worst = row_pass([65535] * COLUMNS, full)
    check(max(max(b) for b in worst) < (1 << 20), "row output width")
    sums = column_pass([worst] * 4, full, 2)
    expected = 0
    for i in range(4):
        if abs(i - 0) <= 4:
            expected += (worst[0][64] * 4095) >> 8
    check(sums[0][0][64] == expected & MASK24, "wrap of partial sums")
    check(expected > MASK24, "wrap case reached")
    sums = column_pass([worst] * 4, full, 2, eco=True)
    check(sums[0][0][64] == MASK24, "saturation of partial sums")


def boundary_outputs(tail, last):
    # basis 0 only: coarse row 0 of a 3-row stripe receives 16773104 from density row 0,
    # then tail from row 1 and last from row 4, the term that is emitted with the row
    rows = [[[0] * COLUMNS for _ in range(BASES)] for _ in range(6)]
    rows[0][0][5] = (1 << 20) - 1
    rows[1][0][5] = tail
    rows[4][0][5] = last
    return rows


def test_revisions():
    coefficients = [[4095, 256, 0, 0, 256]] + [[0] * 5] * 3
    first = (((1 << 20) - 1) * 4095) >> 8
    check(first + 4111 == MASK24, "boundary construction")

    # exactly 2^24 - 1 is no overflow
    rows = boundary_outputs(4111, 0)
    for eco in (False, True):
        check(column_pass(rows, coefficients, 3, eco)[0][0][5] == MASK24, "sum at the limit, eco %s" % eco)
    check(overflowing_adds(rows, coefficients, 3) == [], "no overflow at the limit")

    # one more in a written-back add
    rows = boundary_outputs(4112, 0)
    check(column_pass(rows, coefficients, 3)[0][0][5] == 0, "wrap to zero")
    check(column_pass(rows, coefficients, 3, eco=True)[0][0][5] == MASK24, "limit at a write-back")
    check(overflowing_adds(rows, coefficients, 3) == [(0, 0, 5, "write")], "write-back overflow")

    # one more in the emitted add, and a limited sum that receives further terms
    rows = boundary_outputs(4111, 1)
    check(column_pass(rows, coefficients, 3)[0][0][5] == 0, "wrap in the emitted add")
    check(column_pass(rows, coefficients, 3, eco=True)[0][0][5] == MASK24, "limit in the emitted add")
    check(overflowing_adds(rows, coefficients, 3) == [(0, 0, 5, "emit")], "emitted overflow")
    rows = boundary_outputs(5000, 7)
    check(overflowing_adds(rows, coefficients, 3) == [(0, 0, 5, "write"), (0, 0, 5, "emit")], "overflow of a limited sum")

    # saturating every add equals the limited exact total
    generator = random.Random(29)
    full = [[4095] * 5] * 4
    density = [[generator.choice((0, 30000, 65535)) for _ in range(COLUMNS)] for _ in range(8)]
    config = flat_config(4, full, full, [[3, -2, 1, 0], [0, 1, 0, -1], [1, 0, 0, 2]])
    row_outputs = stripe_row_outputs(config, density)
    wrapped = column_pass(row_outputs, full, 4)
    limited = column_pass(row_outputs, full, 4, eco=True)
    exceeded = 0
    for basis in range(BASES):
        for coarse_row in range(4):
            for column in range(COLUMNS):
                exact = sum(terms[column] for _, terms in column_terms(row_outputs, full, 4, basis, coarse_row))
                check(wrapped[basis][coarse_row][column] == exact & MASK24, "wrapped total")
                check(limited[basis][coarse_row][column] == min(exact, MASK24), "limited total")
                exceeded += exact > MASK24
    events = stripe_overflows(config, density)
    check(exceeded > 0 and exceeded < BASES * 4 * COLUMNS, "mixed overflow case reached")
    check(len({event[:3] for event in events}) == exceeded, "every limited sum has an overflowing add")
    check(stripe_field(config, density) != stripe_field(config, density, eco=True), "revisions differ on overflow")

    # without overflow both revisions give the same field
    gaussian = [[2000, 700, 150, 20, 2]] * 4
    columns = [[200, 80, 20, 4, 1]] * 4
    config = flat_config(4, gaussian, columns, [[300, -200, 100, 50], [-500, 10, 0, 511], [7, 0, -512, 2]])
    density = [[generator.randrange(65536) for _ in range(COLUMNS)] for _ in range(8)]
    check(stripe_overflows(config, density) == [], "no overflow in a normalised stripe")
    check(stripe_field(config, density) == stripe_field(config, density, eco=True), "revisions agree without overflow")


def test_saturation():
    sums = [[[MASK24] * COLUMNS for _ in range(2)] for _ in range(BASES)]
    high = [[[511] * 4, [511] * 4, [-512] * 4]] * 256
    field = combine(sums, high, 2)
    check(field[0][0] == (65535, 32767, -32768), "saturation high")
    low = [[[-512] * 4, [-512] * 4, [511] * 4]] * 256
    field = combine(sums, low, 2)
    check(field[0][0] == (0, -32768, 32767), "saturation low")


def test_shots():
    height = 3
    field = [[(32768 + 100 * r + c, c - 64, -r) for c in range(COLUMNS)] for r in range(height)]
    config = StripeConfig(height, 0x100000, 0x200000, 2, 3, [[0] * 5] * 4, [[0] * 5] * 4, [])
    # node position with zero fraction reads the node itself
    shot = make_shot(0x100000 + (5 << 10), 0x200000 + (1 << 11), UNITY_DOSE)
    check(shot_cell(shot, config) == (1, 5, 0, 0), "node cell")
    out = correct_shot(shot, field, config)
    check(shot_fields(out) == (0x100000 + (5 << 10) - 59, 0x200000 + (1 << 11) - 1, 32768 + 105), "node read")
    # half way in x between columns 5 and 6 of row 0: F 32773 and 32774 -> 32773
    shot = make_shot(0x100000 + (5 << 10) + (128 << 2), 0x200000, 1000)
    check(shot_cell(shot, config) == (0, 5, 128, 0), "half cell")
    out = correct_shot(shot, field, config)
    x, y, dose = shot_fields(out)
    check(dose == (1000 * 32773) >> 15, "half cell dose")
    check(x == 0x100000 + (5 << 10) + 512 + (-59 + ((1 * 128) >> 8)), "half cell x")
    # negative differences floor towards minus infinity
    check(interpolate(10, 0, 10, 0, 1, 0) == 9, "floor of negative step")
    check(interpolate(0, -1, 0, -1, 255, 0) == -1, "floor of small negative step")
    # last column and last row repeat their own nodes
    shot = make_shot(0x100000 + (127 << 10) + 1023, 0x200000 + (2 << 11) + 2047, 0)
    check(shot_cell(shot, config) == (2, 127, 255, 255), "last cell")
    check(shot_fields(correct_shot(shot, field, config))[0] == (0x100000 + (127 << 10) + 1023 + 63) & MASK24,
          "last column repeats")
    # beyond the stripe and below the origin the cell limits to the last column and row
    shot = make_shot(0x0FFFFF, 0x1FFFFF, 5)
    check(shot_cell(shot, config)[:2] == (2, 127), "wrapped position limits")
    # positions and doses wrap and limit as specified
    field = [[(65535, -32768, 32767)] * COLUMNS for _ in range(height)]
    shot = make_shot(0x100000 + 3, 0xFFFFF0, 65535)
    x, y, dose = shot_fields(correct_shot(shot, field, config))
    check(dose == min((65535 * 65535) >> 15, 65535), "dose limit")
    check(x == 0x100003 - 32768 and y == (0xFFFFF0 + 32767) & MASK24, "position wrap")
    check(expected_shot(shot, field, config, False) == shot, "unchanged when not in order")


def test_weight_words():
    generator = random.Random(5)
    for _ in range(200):
        tile = [[generator.randint(-512, 511) for _ in range(BASES)] for _ in range(3)]
        words = pack_weights(tile)
        check(all(word >> 60 == 0 for word in words), "bits 63..60 zero")
        check(unpack_weights(words) == tile, "weight word round trip")
    tile = [[1, 2, 3, -1], [4, 5, 6, 7], [8, 9, -512, 511]]
    bank0, bank1 = pack_weights(tile)
    check(bank0 & 0x3FF == 1 and (bank0 >> 30) & 0x3FF == 0x3FF and (bank0 >> 50) & 0x3FF == 5, "bank 0 layout")
    check(bank1 & 0x3FF == 6 and (bank1 >> 20) & 0x3FF == 8 and (bank1 >> 40) & 0x3FF == 0x200, "bank 1 layout")


def test_random_properties():
    generator = random.Random(17)
    height = 4
    config = StripeConfig(
        height, generator.getrandbits(24), generator.getrandbits(24), 1, 2,
        [[generator.randrange(4096) for _ in range(5)] for _ in range(4)],
        [[generator.randrange(4096) for _ in range(5)] for _ in range(4)],
        [[[generator.randint(-512, 511) for _ in range(4)] for _ in range(3)] for _ in range(256)])
    density = [[generator.randrange(65536) for _ in range(COLUMNS)] for _ in range(2 * height)]
    field = stripe_field(config, density)
    for row in field:
        for dose_factor, offset_x, offset_y in row:
            check(0 <= dose_factor <= 65535 and -32768 <= offset_x <= 32767 and -32768 <= offset_y <= 32767,
                  "field ranges")
    for _ in range(3000):
        shot = make_shot(generator.getrandbits(24), generator.getrandbits(24), generator.getrandbits(16))
        row, column, fraction_x, fraction_y = shot_cell(shot, config)
        check(0 <= row < height and 0 <= column < COLUMNS, "cell in stripe")
        corners = (field[row][column], field[row][min(column + 1, 127)],
                   field[min(row + 1, height - 1)][column], field[min(row + 1, height - 1)][min(column + 1, 127)])
        for quantity in (DOSE, OFFSET_X, OFFSET_Y):
            value = interpolate(*(corner[quantity] for corner in corners), fraction_x, fraction_y)
            check(min(c[quantity] for c in corners) <= value <= max(c[quantity] for c in corners),
                  "interpolation between corners")
        x, y, dose = shot_fields(correct_shot(shot, field, config))
        check(0 <= dose <= 65535 and 0 <= x <= MASK24 and 0 <= y <= MASK24, "output ranges")


def self_test():
    tests = [test_single_node, test_edges_and_wrap, test_revisions, test_saturation, test_shots, test_weight_words,
             test_random_properties]
    for test in tests:
        test()
        print("pass %s" % test.__name__)
    print("MODEL SELF TEST PASS")


if __name__ == "__main__":
    try:
        self_test()
    except AssertionError as error:
        print("MODEL SELF TEST FAIL: %s" % error)
        sys.exit(1)
