# ----------------------------------------------------------------------
# hxe_model.py
# Bit-exact reference model of Orsay-HXE
# ----------------------------------------------------------------------

SITES         = 64
SLOTS         = 160
ZERO_EXP      = -128
COMPONENT_MAX = 32767
FACE_START    = (0, 16, 32, 48, 64, 80, 96, 128, 160)
UPPER         = (3, 3, 3, 1)

MASK_16  = (1 << 16) - 1
MASK_128 = (1 << 128) - 1
MASK_256 = (1 << 256) - 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


# ======================================================================
# Lattice, faces and halo slots
# ======================================================================

def checkerboard(x, y, z, t):
    return (x + 4 * y + 16 * z + 64 * t) >> 1


def coordinates(index, parity):
    y = (index >> 1) & 3
    z = (index >> 3) & 3
    t = index >> 5
    x = 2 * (index & 1) + ((parity + y + z + t) & 1)
    return (x, y, z, t)


def face_axis(face):
    return face >> 1


def face_sigma(face):
    return 1 - 2 * (face & 1)


def face_index(face, x, y, z, t):
    axis = face_axis(face)
    if axis == 0:
        return 2 * (4 * t + z) + (y >> 1)
    if axis == 1:
        return 2 * (4 * t + z) + (x >> 1)
    if axis == 2:
        return 2 * (4 * t + y) + (x >> 1)
    return checkerboard(x, y, z, t) - 32 * t


def build_slot_table():
    """Slot -> (face, odd site of the receiver, even site the sender reads)."""
    table = [None] * SLOTS
    for odd in range(SITES):
        position = coordinates(odd, 1)
        for face in range(8):
            axis = face_axis(face)
            boundary = UPPER[axis] if face & 1 else 0
            if position[axis] != boundary:
                continue
            sender = list(position)
            sender[axis] = UPPER[axis] - boundary
            slot = FACE_START[face] + face_index(face, *position)
            table[slot] = (face, odd, checkerboard(*sender))
    return table


SLOT_TABLE = build_slot_table()


def slot_face(slot):
    return SLOT_TABLE[slot][0]


def halo_slots(odd):
    return [slot for slot in range(SLOTS) if SLOT_TABLE[slot][1] == odd]


def egress_site(slot):
    return SLOT_TABLE[slot][2]


# ======================================================================
# Gamma matrices (chiral basis) and the spin tables
# ======================================================================

# complex units as (real, imaginary)
ONE       = (1, 0)
MINUS_ONE = (-1, 0)
I         = (0, 1)
MINUS_I   = (0, -1)
NIL       = (0, 0)

GAMMA = (
    ((NIL,       NIL,       NIL,       I),
     (NIL,       NIL,       I,         NIL),
     (NIL,       MINUS_I,   NIL,       NIL),
     (MINUS_I,   NIL,       NIL,       NIL)),
    ((NIL,       NIL,       NIL,       MINUS_ONE),
     (NIL,       NIL,       ONE,       NIL),
     (NIL,       ONE,       NIL,       NIL),
     (MINUS_ONE, NIL,       NIL,       NIL)),
    ((NIL,       NIL,       I,         NIL),
     (NIL,       NIL,       NIL,       MINUS_I),
     (MINUS_I,   NIL,       NIL,       NIL),
     (NIL,       I,         NIL,       NIL)),
    ((NIL,       NIL,       ONE,       NIL),
     (NIL,       NIL,       NIL,       ONE),
     (ONE,       NIL,       NIL,       NIL),
     (NIL,       ONE,       NIL,       NIL)),
)

# projection: h[0] = psi[0] + sigma*a0*psi[p0], h[1] = psi[1] + sigma*a1*psi[p1]
PROJECTION = (
    (3, I,         2, I),
    (3, MINUS_ONE, 2, ONE),
    (2, I,         3, MINUS_I),
    (2, ONE,       3, ONE),
)

# reconstruction: spin 2 = sigma*c2*h[q2], spin 3 = sigma*c3*h[q3]
RECONSTRUCTION = (
    (1, MINUS_I,   0, MINUS_I),
    (1, ONE,       0, MINUS_ONE),
    (0, MINUS_I,   1, I),
    (0, ONE,       1, ONE),
)


def complex_multiply(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def complex_scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def spin_colour(components, spin, colour):
    k = 6 * spin + 2 * colour
    return (components[k], components[k + 1])


# ======================================================================
# Renormalisation
# ======================================================================

def width(value):
    return (value if value >= 0 else ~value).bit_length() + 1


def renormalise(values, exponent):
    """Exact integers at an exponent -> (16-bit components, 8-bit exponent)."""
    count = len(values)
    if not any(values):
        return [0] * count, ZERO_EXP

    shift = max(width(v) for v in values) - 16
    if shift <= 0:
        components = [v << -shift for v in values]
    else:
        half = 1 << (shift - 1)
        components = [min((v + half) >> shift, COMPONENT_MAX) for v in values]

    exponent += shift
    # Saturation follows the sign of the rounded component, so a value that
    # rounds to zero stays zero.
    if exponent > 127:
        return [COMPONENT_MAX if c > 0 else -COMPONENT_MAX if c < 0 else 0
                for c in components], 127
    if exponent < -127:
        return [0] * count, ZERO_EXP
    return components, exponent


# ======================================================================
# Spin projection and reconstruction
# ======================================================================

def project_sums(components, face):
    """Exact 17-bit sums of the half-spinor of one face (12 values)."""
    p0, a0, p1, a1 = PROJECTION[face_axis(face)]
    sigma = face_sigma(face)
    sums = []
    for spin, partner, factor in ((0, p0, a0), (1, p1, a1)):
        for colour in range(3):
            term = complex_multiply(complex_scale(factor, sigma),
                                    spin_colour(components, partner, colour))
            own = spin_colour(components, spin, colour)
            sums += [own[0] + term[0], own[1] + term[1]]
    return sums


def project(components, exponent, face):
    return renormalise(project_sums(components, face), exponent)


def reconstruct(half, face, negate):
    """Half-spinor (12 values) -> exact spinor term (24 values)."""
    q2, c2, q3, c3 = RECONSTRUCTION[face_axis(face)]
    sigma = face_sigma(face)
    term = list(half)
    for source, factor in ((q2, c2), (q3, c3)):
        for colour in range(3):
            value = complex_multiply(complex_scale(factor, sigma),
                                     spin_colour(half, source, colour))
            term += list(value)
    if negate:
        term = [-v for v in term]
    return term


# ======================================================================
# Merge addition
# ======================================================================

GUARD_BITS = 3


def merge_sums(terms):
    """[(exact components, exponent)] -> (exact aligned sums, exponent E)."""
    largest = max(exponent for _, exponent in terms)
    sums = [0] * 24
    for values, exponent in terms:
        drop = largest - exponent
        for k, v in enumerate(values):
            sums[k] += (v << GUARD_BITS) >> drop
    return sums, largest


def merge(terms):
    sums, largest = merge_sums(terms)
    return renormalise(sums, largest - GUARD_BITS)


def merge_site(local, flits, boundary_sign):
    """Local hop sum (components, exponent) and its halo flits -> odd spinor."""
    terms = [local]
    for flit in flits:
        half, exponent, slot, _ = unpack_flit(flit)
        face = slot_face(slot)
        negate = (boundary_sign >> face) & 1
        terms.append((reconstruct(half, face, negate), exponent))
    return merge(terms)


# ======================================================================
# Clover words and product
# ======================================================================

OFF_DIAGONAL = [(i, j) for i in range(6) for j in range(i + 1, 6)]
CLOVER_EXP_FIELD = 36


def pack_clover(diagonals, off_diagonals, exponent):
    """Two blocks (6 real diagonals, 15 complex upper entries) -> 12 words."""
    fields = [0] * 96
    for block in range(2):
        base = 48 * block
        for i in range(6):
            fields[base + i] = diagonals[block][i]
        for p, (re, im) in enumerate(off_diagonals[block]):
            fields[base + 6 + 2 * p] = re
            fields[base + 7 + 2 * p] = im
    fields[CLOVER_EXP_FIELD] = exponent & 0xFF
    words = []
    for w in range(12):
        word = 0
        for n in range(8):
            word |= (fields[8 * w + n] & MASK_16) << (16 * n)
        words.append(word)
    return words


def unpack_clover(words):
    """12 words -> (two 6x6 complex blocks, exponent e_C)."""
    fields = [signed(words[n >> 3] >> (16 * (n & 7)), 16) for n in range(96)]
    blocks = []
    for block in range(2):
        base = 48 * block
        matrix = [[NIL] * 6 for _ in range(6)]
        for i in range(6):
            matrix[i][i] = (fields[base + i], 0)
        for p, (i, j) in enumerate(OFF_DIAGONAL):
            re = fields[base + 6 + 2 * p]
            im = fields[base + 7 + 2 * p]
            matrix[i][j] = (re, im)
            # an imaginary part of -32768 conjugates to +32768, a 17-bit operand
            matrix[j][i] = (re, -im)
        blocks.append(matrix)
    exponent = signed(words[CLOVER_EXP_FIELD >> 3] >> (16 * (CLOVER_EXP_FIELD & 7)), 8)
    return blocks, exponent


def clover_sums(blocks, components):
    """Exact real and imaginary row sums of both blocks (24 values)."""
    sums = []
    for block in range(2):
        for i in range(6):
            row = NIL
            for j in range(6):
                k = 12 * block + 2 * j
                product = complex_multiply(blocks[block][i][j],
                                           (components[k], components[k + 1]))
                row = (row[0] + product[0], row[1] + product[1])
            sums += list(row)
    return sums


def clover(words, components, exponent):
    blocks, clover_exponent = unpack_clover(words)
    return renormalise(clover_sums(blocks, components), exponent + clover_exponent)


# ======================================================================
# Spinor words, beats and flits
# ======================================================================

def pack_spinor(components, exponent):
    word = 0
    for k, c in enumerate(components):
        word |= (c & MASK_16) << (16 * k)
    return word | ((exponent & 0xFF) << 384)


def unpack_spinor(word):
    components = [signed(word >> (16 * k), 16) for k in range(24)]
    return components, signed(word >> 384, 8)


def spinor_beats(word):
    return [(word >> (128 * b)) & MASK_128 for b in range(4)]


def spinor_from_beats(beats):
    return sum(beat << (128 * b) for b, beat in enumerate(beats))


def pack_flit(components, exponent, slot, parity):
    flit = 0
    for k, c in enumerate(components):
        flit |= (c & MASK_16) << (16 * k)
    return flit | ((exponent & 0xFF) << 192) | ((slot & 0xFF) << 200) | ((parity & 1) << 208)


def unpack_flit(flit):
    components = [signed(flit >> (16 * k), 16) for k in range(12)]
    return components, signed(flit >> 192, 8), (flit >> 200) & 0xFF, (flit >> 208) & 1


# ======================================================================
# DMA address map
# ======================================================================

def dma_decode(address):
    """10-bit word address -> (bank, site, index); index is half or pair."""
    if address < 0x080:
        return ("even", (address >> 1) & 63, address & 1)
    if address < 0x100:
        return ("odd", (address >> 1) & 63, address & 1)
    if address < 0x300 and (address & 7) < 6:
        return ("clover", (address - 0x100) >> 3, address & 7)
    return ("unmapped", None, None)


def clover_location(site, word):
    """Word w of a site -> (macro, row)."""
    return word % 3, 4 * site + word // 3


class Memories:
    """Bank images as the DMA port fills them."""

    def __init__(self):
        self.even = [0] * SITES
        self.odd = [0] * SITES
        self.clover = [[0] * 256 for _ in range(3)]
        self.unmapped = 0

    def dma_write(self, address, data):
        bank, site, index = dma_decode(address)
        if bank in ("even", "odd"):
            image = getattr(self, bank)
            keep = MASK_256 << (256 * (1 - index))
            image[site] = (image[site] & keep) | ((data & MASK_256) << (256 * index))
        elif bank == "clover":
            for word, part in ((2 * index, data), (2 * index + 1, data >> 128)):
                macro, row = clover_location(site, word)
                self.clover[macro][row] = part & MASK_128
        else:
            self.unmapped += 1

    def clover_words(self, site):
        return [self.clover[macro][row]
                for macro, row in (clover_location(site, w) for w in range(12))]


def bank_dma_words(bank):
    """Spinor bank -> its 128 DMA words, half 0 of site 0 first."""
    return [(bank[a >> 1] >> (256 * (a & 1))) & MASK_256 for a in range(128)]


def clover_dma_words(words_by_site):
    return [words[2 * j] | (words[2 * j + 1] << 128)
            for words in words_by_site for j in range(6)]


def clover_dma_address(site, pair):
    return 0x100 + 8 * site + pair


# ======================================================================
# Halo receiver and the whole exchange
# ======================================================================

def receive(flits, parity):
    """Ingress flits in arrival order -> (halo slots, error counts)."""
    halo = {}
    errors = {"range": 0, "parity": 0, "duplicate": 0}
    for flit in flits:
        _, _, slot, flit_parity = unpack_flit(flit)
        if slot >= SLOTS:
            errors["range"] += 1
        elif flit_parity != parity:
            errors["parity"] += 1
        elif slot in halo:
            errors["duplicate"] += 1
        else:
            halo[slot] = flit
    return halo, errors


def gather(even_bank, parity):
    """Even bank words -> the 160 egress flits of one send."""
    flits = []
    for slot in range(SLOTS):
        components, exponent = unpack_spinor(even_bank[egress_site(slot)])
        half, half_exponent = project(components, exponent, slot_face(slot))
        flits.append(pack_flit(half, half_exponent, slot, parity))
    return flits


def exchange(even_bank, clover_words, hop_sum_beats, ingress, boundary_sign, parity):
    """One operator application; clover_words holds 12 words per odd site."""
    egress = gather(even_bank, parity)

    halo, errors = receive(ingress, parity)
    missing = [slot for slot in range(SLOTS) if slot not in halo]
    if missing:
        raise ValueError("halo slots never filled: %s" % missing[:8])

    odd_bank = []
    hop_out = []
    for site in range(SITES):
        local = unpack_spinor(spinor_from_beats(hop_sum_beats[4 * site:4 * site + 4]))
        flits = [halo[slot] for slot in halo_slots(site)]
        merged, merged_exponent = merge_site(local, flits, boundary_sign)
        odd_bank.append(pack_spinor(merged, merged_exponent))

        result, result_exponent = clover(clover_words[site], merged, merged_exponent)
        hop_out += spinor_beats(pack_spinor(result, result_exponent))

    return {"egress": egress, "odd": odd_bank, "hop_out": hop_out, "errors": errors}
