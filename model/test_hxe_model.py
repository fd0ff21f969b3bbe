#!/usr/bin/env python3
# ----------------------------------------------------------------------
# test_hxe_model.py
# Hand-worked cases and properties of the model
# ----------------------------------------------------------------------

import math
import os
import random
import sys
import traceback

import hxe_model as m

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


def random_components(rng, count, low=-32768, high=32767):
    return [rng.randint(low, high) for _ in range(count)]


def value(component, exponent):
    return math.ldexp(component, exponent)


# ======================================================================
# Gamma matrices and spin tables
# ======================================================================

def to_complex(pair):
    return complex(pair[0], pair[1])


def gamma(axis):
    return [[to_complex(entry) for entry in row] for row in m.GAMMA[axis]]


def matmul(a, b):
    return [[sum(a[i][k] * b[k][j] for k in range(4)) for j in range(4)] for i in range(4)]


def identity(scale=1):
    return [[scale if i == j else 0 for j in range(4)] for i in range(4)]


def test_gamma_algebra():
    for mu in range(4):
        g = gamma(mu)
        assert all(g[i][j] == g[j][i].conjugate() for i in range(4) for j in range(4)), mu
        for nu in range(4):
            h = gamma(nu)
            ab, ba = matmul(g, h), matmul(h, g)
            anti = [[ab[i][j] + ba[i][j] for j in range(4)] for i in range(4)]
            assert anti == identity(2 if mu == nu else 0), (mu, nu)

    # chiral basis: gamma_5 diagonal, sign flips between spin pairs
    g5 = matmul(matmul(gamma(0), gamma(1)), matmul(gamma(2), gamma(3)))
    diagonal = [g5[i][i] for i in range(4)]
    assert all(g5[i][j] == 0 for i in range(4) for j in range(4) if i != j)
    assert diagonal[0] == diagonal[1] == -diagonal[2] == -diagonal[3]
    assert abs(diagonal[0]) == 1

    # sigma_mu_nu keeps spins 0, 1 apart from spins 2, 3, so the clover is two blocks
    for mu in range(4):
        for nu in range(4):
            ab, ba = matmul(gamma(mu), gamma(nu)), matmul(gamma(nu), gamma(mu))
            for i in range(4):
                for j in range(4):
                    if (i >> 1) != (j >> 1):
                        assert ab[i][j] - ba[i][j] == 0, (mu, nu, i, j)


def projector(face):
    sigma = m.face_sigma(face)
    g = gamma(m.face_axis(face))
    return [[(1 if i == j else 0) + sigma * g[i][j] for j in range(4)] for i in range(4)]


def test_projection_table_from_gamma():
    for axis in range(4):
        p0, a0, p1, a1 = m.PROJECTION[axis]
        g = gamma(axis)
        for row, partner, factor in ((0, p0, a0), (1, p1, a1)):
            expected = [to_complex(factor) if j == partner else 0 for j in range(4)]
            assert g[row] == expected, (axis, row)


def test_reconstruction_table_from_gamma():
    for face in range(8):
        p = projector(face)
        sigma = m.face_sigma(face)
        q2, c2, q3, c3 = m.RECONSTRUCTION[m.face_axis(face)]
        for row, source, factor in ((2, q2, c2), (3, q3, c3)):
            scale = sigma * to_complex(factor)
            assert p[row] == [scale * entry for entry in p[source]], (face, row)


def test_projection_then_reconstruction():
    rng = random.Random(11)
    for trial in range(200):
        components = random_components(rng, 24)
        psi = [complex(components[2 * n], components[2 * n + 1]) for n in range(12)]
        for face in range(8):
            term = m.reconstruct(m.project_sums(components, face), face, False)
            p = projector(face)
            for spin in range(4):
                for colour in range(3):
                    full = sum(p[spin][j] * psi[3 * j + colour] for j in range(4))
                    k = 6 * spin + 2 * colour
                    assert complex(term[k], term[k + 1]) == full, (trial, face, spin)
            negated = m.reconstruct(m.project_sums(components, face), face, True)
            assert negated == [-v for v in term]


# ======================================================================
# Renormalisation
# ======================================================================

def test_renormalise_hand():
    assert m.renormalise([0] * 12, 5) == ([0] * 12, -128)
    assert m.renormalise([1, 0, -1], 0) == ([16384, 0, -16384], -14)
    assert m.renormalise([-32768, 5], 3) == ([-32768, 5], 3)
    assert m.renormalise([65535, -65536, 3, -3], 10) == ([32767, -32768, 2, -1], 11)
    assert m.renormalise([2 ** 20, 96, -96, -32], 0) == ([16384, 2, -1, 0], 6)
    assert m.renormalise([65535], 126) == ([32767], 127)
    assert m.renormalise([65535, -3, -1, 1, 0], 127) == ([32767, -32767, 0, 32767, 0], 127)
    assert m.renormalise([1], -113) == ([16384], -127)
    assert m.renormalise([1], -114) == ([0], -128)
    assert m.renormalise([-2 ** 39, 2 ** 39 - 1], -100) == ([-32768, 32767], -76)
    assert m.renormalise([-2 ** 39, 2 ** 39 - 1], -200) == ([0, 0], -128)


def test_renormalise_properties():
    rng = random.Random(12)
    for trial in range(2000):
        bits = rng.randint(1, 40)
        values = random_components(rng, 24, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)
        exponent = rng.randint(-150, 150)
        components, result = m.renormalise(values, exponent)
        if not any(values) or result == -128:
            assert components == [0] * 24
            continue
        assert -127 <= result <= 127
        assert all(-32768 <= c <= 32767 for c in components)
        if result == 127 and exponent + bits - 16 > 127:
            continue
        assert max(m.width(c) for c in components) == 16
        ulp = value(1, result)
        for c, v in zip(components, values):
            assert abs(value(c, result) - value(v, exponent)) <= ulp / 2, (trial, c, v)


# ======================================================================
# Projection, reconstruction and merge
# ======================================================================

def test_projection_hand():
    psi = [0] * 24
    psi[18], psi[19] = 100, 200
    assert m.project(psi, 0, 0) == ([-25600, 12800] + [0] * 10, -7)
    assert m.project(psi, 0, 1) == ([25600, -12800] + [0] * 10, -7)
    assert m.project(psi, 0, 3) == ([12800, 25600] + [0] * 10, -7)
    assert m.project_sums(psi, 6) == [0] * 6 + [100, 200, 0, 0, 0, 0]
    assert m.project_sums(psi, 5) == [0] * 6 + [-200, 100, 0, 0, 0, 0]

    psi = [0] * 24
    psi[0], psi[12] = 32767, 32767
    assert m.project(psi, 4, 6) == ([32767] + [0] * 11, 5)
    assert m.project(psi, 4, 7) == ([0] * 12, -128)
    assert m.project(psi, 127, 6) == ([32767] + [0] * 11, 127)

    psi = [0] * 24
    psi[0], psi[12] = -32768, -32767
    assert m.project(psi, 0, 6) == ([-32767] + [0] * 11, 1)
    assert m.project(psi, 127, 6) == ([-32767] + [0] * 11, 127)
    assert m.project(psi, 0, 7) == ([-32768] + [0] * 11, -15)
    assert m.project([0] * 24, -128, 2) == ([0] * 12, -128)


def test_projection_value():
    rng = random.Random(13)
    for trial in range(300):
        components = random_components(rng, 24)
        exponent = rng.randint(-20, 20)
        face = rng.randrange(8)
        exact = m.project_sums(components, face)
        half, result = m.project(components, exponent, face)
        for c, v in zip(half, exact):
            assert abs(value(c, result) - value(v, exponent)) <= value(1, result - 1)


def test_reconstruction_hand():
    half = [0] * 12
    half[6], half[7] = 3, 4
    assert m.reconstruct(half, 1, False) == [0] * 6 + [3, 4, 0, 0, 0, 0] + [-4, 3] + [0] * 10
    assert m.reconstruct(half, 1, True) == [0] * 6 + [-3, -4, 0, 0, 0, 0] + [4, -3] + [0] * 10
    assert m.reconstruct(half, 4, False) == [0] * 6 + [3, 4] + [0] * 10 + [-4, 3, 0, 0, 0, 0]
    assert m.reconstruct(half, 2, False) == [0] * 6 + [3, 4, 0, 0, 0, 0] + [3, 4] + [0] * 10
    assert m.reconstruct(half, 7, False) == [0] * 6 + [3, 4] + [0] * 10 + [-3, -4, 0, 0, 0, 0]

    half = [0] * 12
    half[0] = -32768
    assert m.reconstruct(half, 6, True)[0] == 32768
    assert m.reconstruct(half, 6, True)[12] == 32768


def test_merge_hand():
    local = ([1000, 0] + [0] * 22, 0)
    near = ([0, 2000] + [0] * 22, 2)
    far = ([64, -65] + [0] * 22, -3)
    assert m.merge_sums([local, near, far]) == ([2016, 15983] + [0] * 22, 2)
    assert m.merge([local, near, far]) == ([4032, 31966] + [0] * 22, -2)

    local = ([5, -5] + [0] * 22, 30)
    remote = ([32767, -1] + [0] * 22, 0)
    assert m.merge([local, remote]) == ([20480, -20992] + [0] * 22, 18)

    half = [100, -50] + [0] * 10
    flit = m.pack_flit(half, 4, 96, 0)
    expected = [-25600, 12800] + [0] * 10 + [-25600, 12800] + [0] * 10
    assert m.merge_site(([0] * 24, -128), [flit], 0x40) == (expected, -4)
    assert m.merge_site(([0] * 24, -128), [flit], 0x00) == ([-c for c in expected], -4)
    assert m.merge_site(([0] * 24, -128), [m.pack_flit([0] * 12, -128, 96, 0)], 0) == \
        ([0] * 24, -128)


def test_merge_value():
    rng = random.Random(14)
    for trial in range(300):
        terms = [(random_components(rng, 24), rng.randint(-20, 20))]
        for _ in range(rng.randint(1, 4)):
            terms.append((random_components(rng, 24, -65536, 65535), rng.randint(-30, 30)))
        components, result = m.merge(terms)
        largest = max(e for _, e in terms)
        bound = len(terms) * value(1, largest - 3) + value(1, result - 1)
        for k in range(24):
            exact = sum(value(values[k], e) for values, e in terms)
            assert abs(value(components[k], result) - exact) <= bound, (trial, k)


# ======================================================================
# Clover
# ======================================================================

def random_clover(rng, low, high, spread):
    diagonals = [[rng.randint(low, high) for _ in range(6)] for _ in range(2)]
    off = [[(rng.randint(-spread, spread - 1), rng.randint(-spread, spread - 1))
            for _ in range(15)] for _ in range(2)]
    return diagonals, off


def float_block(diagonals, off):
    matrix = [[0j] * 6 for _ in range(6)]
    for i in range(6):
        matrix[i][i] = complex(diagonals[i], 0)
    p = 0
    for i in range(6):
        for j in range(i + 1, 6):
            matrix[i][j] = complex(*off[p])
            matrix[j][i] = complex(*off[p]).conjugate()
            p += 1
    return matrix


def test_clover_hand():
    diagonals = [[2, 0, 0, 0, 0, 0], [0] * 6]
    off = [[(1, 3)] + [(0, 0)] * 14, [(0, 0)] * 15]
    words = m.pack_clover(diagonals, off, -1)
    psi = [5, 0, 0, 2] + [0] * 20
    blocks, exponent = m.unpack_clover(words)
    assert exponent == -1
    assert m.clover_sums(blocks, psi) == [4, 2, 5, -15] + [0] * 20
    assert m.clover(words, psi, 0) == ([8192, 4096, 10240, -30720] + [0] * 20, -12)

    assert words[4] >> 64 == 0xFF
    diagonals = [[0] * 6, [-2] + [0] * 5]
    off = [[(0, 0)] * 14 + [(0x1234, -1)], [(0, 0)] * 15]
    words = m.pack_clover(diagonals, off, -3)
    assert words[6] == 0xFFFE
    assert words[4] == (0xFD << 64) | (0xFFFF << 48) | (0x1234 << 32)

    assert m.clover(words, [0] * 24, -128) == ([0] * 24, -128)


def test_clover_value():
    rng = random.Random(15)
    for trial in range(100):
        diagonals, off = random_clover(rng, -32768, 32767, 32768)
        clover_exponent = rng.randint(-20, 0)
        words = m.pack_clover(diagonals, off, clover_exponent)
        blocks, exponent = m.unpack_clover(words)
        assert exponent == clover_exponent
        for block in blocks:
            assert all(block[i][j] == (block[j][i][0], -block[j][i][1])
                       for i in range(6) for j in range(6))

        psi = random_components(rng, 24)
        psi_exponent = rng.randint(-20, 20)
        components, result = m.clover(words, psi, psi_exponent)
        for b in range(2):
            matrix = float_block(diagonals[b], off[b])
            for i in range(6):
                row = sum(matrix[i][j] * complex(psi[12 * b + 2 * j], psi[12 * b + 2 * j + 1])
                          for j in range(6))
                row *= math.ldexp(1, psi_exponent + clover_exponent)
                k = 12 * b + 2 * i
                got = complex(value(components[k], result), value(components[k + 1], result))
                assert abs(got.real - row.real) <= value(1, result - 1), (trial, b, i)
                assert abs(got.imag - row.imag) <= value(1, result - 1), (trial, b, i)


def test_clover_range():
    diagonals = [[-32768] * 6] * 2
    off = [[(-32768, -32768)] * 15] * 2
    words = m.pack_clover(diagonals, off, 0)
    blocks, _ = m.unpack_clover(words)
    assert blocks[0][1][0] == (-32768, 32768)
    psi = [-32768, 32767] * 12
    sums = m.clover_sums(blocks, psi)
    assert max(m.width(v) for v in sums) == 35
    assert sums[0] == 11 * 2 ** 30 - 5 * 2 ** 15


# ======================================================================
# Lattice, packing and DMA map
# ======================================================================

def test_slot_table():
    assert m.SLOT_TABLE[0] == (0, 2, 3)
    assert m.SLOT_TABLE[16] == (1, 1, 0)
    assert m.SLOT_TABLE[32] == (2, 0, 6)
    assert m.SLOT_TABLE[96] == (6, 0, 32)
    assert m.SLOT_TABLE[159] == (7, 63, 31)

    for face in range(8):
        slots = range(m.FACE_START[face], m.FACE_START[face + 1])
        odd_sites = [m.SLOT_TABLE[s][1] for s in slots]
        assert odd_sites == sorted(odd_sites) and len(set(odd_sites)) == len(odd_sites)
        axis = m.face_axis(face)
        boundary = m.UPPER[axis] if face & 1 else 0
        for s in slots:
            assert m.SLOT_TABLE[s][0] == face
            odd = m.coordinates(m.SLOT_TABLE[s][1], 1)
            sent = m.coordinates(m.SLOT_TABLE[s][2], 0)
            assert odd[axis] == boundary and sent[axis] == m.UPPER[axis] - boundary
            assert all(odd[a] == sent[a] for a in range(4) if a != axis)
            assert sum(sent) % 2 == 0 and sum(odd) % 2 == 1

    for odd in range(64):
        slots = m.halo_slots(odd)
        assert 1 <= len(slots) <= 4 and 96 + odd in slots
    assert {m.egress_site(s) for s in range(160)} == set(range(64))


def test_packing():
    components = [0x1234] + [0] * 22 + [-1]
    word = m.pack_spinor(components, -1)
    assert word == 0x1234 | (0xFFFF << 368) | (0xFF << 384)
    assert m.spinor_beats(word) == [0x1234, 0, 0xFFFF << 112, 0xFF]
    assert m.unpack_spinor(word) == (components, -1)
    assert m.spinor_from_beats(m.spinor_beats(word)) == word

    half = [0] * 11 + [-32768]
    flit = m.pack_flit(half, -128, 159, 1)
    assert flit >> 176 == 0x19F808000
    assert m.unpack_flit(flit) == (half, -128, 159, 1)


def test_dma_map():
    decode = {
        0x000: ("even", 0, 0), 0x07F: ("even", 63, 1), 0x080: ("odd", 0, 0),
        0x0FF: ("odd", 63, 1), 0x100: ("clover", 0, 0), 0x105: ("clover", 0, 5),
        0x106: ("unmapped", None, None), 0x107: ("unmapped", None, None),
        0x1FD: ("clover", 31, 5), 0x200: ("clover", 32, 0), 0x2FD: ("clover", 63, 5),
        0x2FE: ("unmapped", None, None), 0x300: ("unmapped", None, None),
        0x3FF: ("unmapped", None, None),
    }
    for address, expected in decode.items():
        assert m.dma_decode(address) == expected, hex(address)
    assert m.clover_location(0, 10) == (1, 3)
    assert m.clover_location(5, 11) == (2, 23)
    assert m.clover_location(63, 0) == (0, 252)

    memories = m.Memories()
    memories.dma_write(0x105, 0xAAAA | (0xBBBB << 128))
    assert memories.clover[1][3] == 0xAAAA and memories.clover[2][3] == 0xBBBB
    memories.dma_write(0x003, 0x77)
    memories.dma_write(0x002, 0x55)
    assert memories.even[1] == 0x55 | (0x77 << 256)
    memories.dma_write(0x3FF, 1)
    memories.dma_write(0x106, 1)
    assert memories.unmapped == 2

    rng = random.Random(16)
    words = [[rng.getrandbits(128) for _ in range(12)] for _ in range(64)]
    memories = m.Memories()
    for n, data in enumerate(m.clover_dma_words(words)):
        memories.dma_write(m.clover_dma_address(n // 6, n % 6), data)
    assert all(memories.clover_words(site) == words[site] for site in range(64))


# ======================================================================
# Receiver and the whole exchange
# ======================================================================

def test_receive():
    good = [m.pack_flit([0] * 12, -128, slot, 1) for slot in range(160)]
    bad = [
        m.pack_flit([0] * 12, -128, 160, 0),
        m.pack_flit([0] * 12, -128, 200, 1),
        m.pack_flit([0] * 12, -128, 5, 0),
        m.pack_flit([1] * 12, 3, 7, 1),
    ]
    halo, errors = m.receive(good[:10] + bad + good[10:], 1)
    assert errors == {"range": 2, "parity": 1, "duplicate": 1}
    assert halo[7] == good[7] and len(halo) == 160


def test_exchange():
    rng = random.Random(17)
    even = [m.pack_spinor(random_components(rng, 24), rng.randint(-20, 20)) for _ in range(64)]
    clover_words = [m.pack_clover(*random_clover(rng, 16384, 32767, 2048), -15)
                    for _ in range(64)]
    hop_sums = []
    for _ in range(64):
        hop_sums += m.spinor_beats(m.pack_spinor(random_components(rng, 24), rng.randint(-20, 20)))
    ingress = [m.pack_flit(random_components(rng, 12), rng.randint(-20, 20), slot, 1)
               for slot in range(160)]
    rng.shuffle(ingress)
    result = m.exchange(even, clover_words, hop_sums, ingress, 0xC0, 1)

    for k, flit in enumerate(result["egress"]):
        half, exponent, slot, parity = m.unpack_flit(flit)
        assert slot == k and parity == 1 and flit >> 209 == 0
        components, e = m.unpack_spinor(even[m.egress_site(k)])
        assert (half, exponent) == m.project(components, e, m.slot_face(k))

    by_slot = {m.unpack_flit(f)[2]: f for f in ingress}
    for site in range(64):
        local = m.unpack_spinor(m.spinor_from_beats(hop_sums[4 * site:4 * site + 4]))
        terms = [local]
        for slot in m.halo_slots(site):
            half, exponent, _, _ = m.unpack_flit(by_slot[slot])
            face = m.slot_face(slot)
            terms.append((m.reconstruct(half, face, face >= 6), exponent))
        merged = m.merge(terms)
        assert result["odd"][site] == m.pack_spinor(*merged)
        beats = result["hop_out"][4 * site:4 * site + 4]
        assert m.unpack_spinor(m.spinor_from_beats(beats)) == \
            m.clover(clover_words[site], *merged)
        assert beats[3] >> 8 == 0


# ======================================================================
# Committed cases
# ======================================================================

LINES = {
    "config": None, "even": (128, 64), "clover": (384, 64), "hop_sum": (256, 32),
    "ingress": (160, 64), "egress": (160, 64), "odd": (128, 64), "hop_out": (256, 32),
}


def read_hex(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    assert lines[0].startswith("// generated by model/gen_cases.py from seed "), path
    return lines[1:]


def test_cases():
    for name, parity in (("workload", 0), ("second", 1), ("edge", 0)):
        folder = os.path.join(ROOT, "tests", "cases", name)
        data = {}
        for stem, shape in LINES.items():
            lines = read_hex(os.path.join(folder, stem + ".hex"))
            if shape:
                assert len(lines) == shape[0], (name, stem)
                assert all(len(line) == shape[1] for line in lines), (name, stem)
            data[stem] = [int(line, 16) for line in lines]
        boundary_sign, case_parity = data["config"]
        assert case_parity == parity

        memories = m.Memories()
        for address, word in enumerate(data["even"]):
            memories.dma_write(address, word)
        for n, word in enumerate(data["clover"]):
            memories.dma_write(m.clover_dma_address(n // 6, n % 6), word)
        assert all(m.unpack_flit(f)[3] == parity and f >> 209 == 0 for f in data["ingress"])

        result = m.exchange(memories.even, [memories.clover_words(s) for s in range(64)],
                            data["hop_sum"], data["ingress"], boundary_sign, parity)
        assert result["errors"] == {"range": 0, "parity": 0, "duplicate": 0}
        assert result["egress"] == data["egress"], name
        assert m.bank_dma_words(result["odd"]) == data["odd"], name
        assert result["hop_out"] == data["hop_out"], name


def test_cases_match_generator():
    import gen_cases
    for name, seed, parity, boundary_sign in gen_cases.CASES:
        files, _ = gen_cases.build(name, seed, parity, boundary_sign)
        for stem, lines in files.items():
            with open(os.path.join(ROOT, "tests", "cases", name, stem + ".hex")) as handle:
                assert handle.read().splitlines()[1:] == lines, (name, stem)


# ======================================================================
# Runner
# ======================================================================

def main():
    tests = [(name, function) for name, function in globals().items()
             if name.startswith("test_") and callable(function)]
    failed = 0
    for name, function in tests:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % name)
            traceback.print_exc(limit=2)
    print("model: %d passed, %d failed" % (len(tests) - failed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
