#!/usr/bin/env python3
# ----------------------------------------------------------------------
# gen_cases.py
# Testbench vectors from the reference model
# ----------------------------------------------------------------------

import argparse
import os
import random
import sys

import hxe_model as m

EXTREMES = (-32768, 32767)


# ======================================================================
# Random data
# ======================================================================

def full(rng, count):
    return [rng.randint(-32768, 32767) for _ in range(count)]


def small(rng, count, limit):
    return [rng.randint(-limit, limit) for _ in range(count)]


def extremes(rng, count):
    return [rng.choice(EXTREMES) for _ in range(count)]


def realistic_clover(rng):
    """Hermitian blocks whose diagonal outweighs the off-diagonal rows."""
    diagonals = [[rng.randint(16384, 32767) for _ in range(6)] for _ in range(2)]
    off = [[(rng.randint(-2048, 2047), rng.randint(-2048, 2047)) for _ in range(15)]
           for _ in range(2)]
    return diagonals, off, rng.randint(-18, -12)


ZERO_SPINOR = ([0] * 24, m.ZERO_EXP)
ZERO_HALF   = ([0] * 12, m.ZERO_EXP)


def random_case(rng):
    even = [(full(rng, 24), rng.randint(-20, 20)) for _ in range(m.SITES)]
    local = [(full(rng, 24), rng.randint(-20, 20)) for _ in range(m.SITES)]
    halo = [(full(rng, 12), rng.randint(-20, 20)) for _ in range(m.SLOTS)]
    clover = [realistic_clover(rng) for _ in range(m.SITES)]
    return even, local, halo, clover


# ======================================================================
# Edge data
# ======================================================================

def edge_even(rng, site):
    kind = site % 8
    if kind == 0:
        return ZERO_SPINOR

    # right shifts and overflow
    if kind == 1:
        return extremes(rng, 24), 127

    # underflow
    if kind == 2:
        return small(rng, 24, 4096), -127
    if kind == 3:
        return full(rng, 24), -128

    # just above underflow
    if kind == 4:
        return [rng.choice((-32768, -32767, 32766, 32767)) for _ in range(24)], -127

    # rounding to 32768
    if kind == 5:
        return extremes(rng, 24), rng.randint(-20, 20)

    # just below overflow
    if kind == 6:
        return small(rng, 24, 8191), 127
    return full(rng, 24), rng.randint(-20, 20)


def edge_site(rng, site, boundary_sign):
    """One odd site -> (local hop sum, {slot: half-spinor}, clover)."""
    kind = site % 8
    second_half = (site >> 3) & 1
    slots = m.halo_slots(site)
    clover = realistic_clover(rng)

    # four corner sites take the in-phase terms, for the widest merge sum
    if kind in (6, 7) and len(slots) == 4:
        kind = 2

    # zero spinors throughout
    if kind == 0:
        return ZERO_SPINOR, {s: ZERO_HALF for s in slots}, clover

    # exponent differences above 20, either way
    if kind == 1:
        if second_half:
            local = (full(rng, 24), 20)
            halo = {s: (full(rng, 12), rng.randint(-12, -1)) for s in slots}
        else:
            local = (full(rng, 24), -10)
            halo = {s: (full(rng, 12), rng.randint(15, 25)) for s in slots}
        return local, halo, clover

    # exponent overflow: every term at 127 adds in phase on spins 0 and 1,
    # while components 0 and 1 stay small and round to zero
    if kind == 2:
        local = [-1, 1, 0] + [32767] * 21
        halo = {}
        for s in slots:
            negated = (boundary_sign >> m.slot_face(s)) & 1
            halo[s] = ([0, 0] + [-32768 if negated else 32767] * 10, 127)
        return (local, 127), halo, clover

    # exponent underflow
    if kind == 3:
        if second_half:
            return (full(rng, 24), -128), {s: (small(rng, 12, 255), -128) for s in slots}, clover
        return (small(rng, 24, 100), -127), {s: ZERO_HALF for s in slots}, clover

    # product sums of the largest width, with the conjugate of -32768
    if kind == 4:
        local = ([-32768, 32767] * 12, rng.randint(-5, 5))
        blocks = ([[-32768] * 6] * 2, [[(-32768, -32768)] * 15] * 2, rng.randint(-8, 0))
        return local, {s: ZERO_HALF for s in slots}, blocks

    # clover exponent at 127 (overflow) and at -128 (underflow)
    if kind == 5:
        diagonals, off, _ = clover
        if second_half:
            local = (full(rng, 24), -100)
            halo = {s: (full(rng, 12), rng.randint(-110, -100)) for s in slots}
            return local, halo, (diagonals, off, -128)
        local = (full(rng, 24), rng.randint(-20, 20))
        halo = {s: (full(rng, 12), rng.randint(-20, 20)) for s in slots}
        return local, halo, (diagonals, off, 127)

    # input exponents at -128, -127 and 127 with extreme components
    if kind == 6:
        local = (extremes(rng, 24), (-128, -127, 127)[site % 3])
        halo = {s: (extremes(rng, 12), (-127, 127, -128)[n % 3]) for n, s in enumerate(slots)}
        return local, halo, clover

    # ordinary data with a zero t term
    local = (full(rng, 24), rng.randint(-20, 20))
    halo = {s: (full(rng, 12), rng.randint(-20, 20)) for s in slots}
    if len(slots) > 1:
        halo[96 + site] = ZERO_HALF
    return local, halo, clover


def edge_case(rng, boundary_sign):
    even = [edge_even(rng, site) for site in range(m.SITES)]
    local, clover = [], []
    halo = [None] * m.SLOTS
    for site in range(m.SITES):
        site_local, site_halo, site_clover = edge_site(rng, site, boundary_sign)
        local.append(site_local)
        clover.append(site_clover)
        for slot, half in site_halo.items():
            halo[slot] = half
    return even, local, halo, clover


# ======================================================================
# Edge rule count
# ======================================================================

def renormalise_events(values, exponent, prefix, events):
    if not any(values):
        return
    shift = max(m.width(v) for v in values) - 16
    if shift > 0:
        events.add(prefix + "right shift")
        if any((v + (1 << (shift - 1))) >> shift == 32768 for v in values):
            events.add(prefix + "rounds to 32768, saturated")
    if exponent + shift > 127:
        events.add(prefix + "exponent overflow, saturated")
        if shift > 0 and any(v and (v + (1 << (shift - 1))) >> shift == 0 for v in values):
            events.add(prefix + "overflow with a non-zero value rounded to 0")
    if exponent + shift < -127:
        events.add(prefix + "exponent underflow, zero spinor")


def input_events(components, exponent, prefix, events):
    if not any(components):
        events.add(prefix + "zero input" if exponent == m.ZERO_EXP else
                   prefix + "zero components, exponent above -128")
        return
    if exponent in (-128, -127, 127):
        events.add(prefix + "input exponent %d" % exponent)
    if -32768 in components or 32767 in components:
        events.add(prefix + "input component -32768 or 32767")


def edge_rules(even_bank, clover_words, hop_sums, halo, boundary_sign):
    """Rule -> number of sites that hit it (even sites for the gather)."""
    per_site = {}

    for slot in range(m.SLOTS):
        site = m.egress_site(slot)
        events = per_site.setdefault(("gather", site), set())
        components, exponent = m.unpack_spinor(even_bank[site])
        input_events(components, exponent, "gather: ", events)
        renormalise_events(m.project_sums(components, m.slot_face(slot)), exponent,
                           "gather: ", events)

    for site in range(m.SITES):
        events = per_site.setdefault(("odd", site), set())
        local = m.unpack_spinor(m.spinor_from_beats(hop_sums[4 * site:4 * site + 4]))
        input_events(*local, "merge: local ", events)
        terms = [local]
        zero_terms = 0
        for slot in m.halo_slots(site):
            half, exponent, _, _ = m.unpack_flit(halo[slot])
            input_events(half, exponent, "merge: halo ", events)
            face = m.slot_face(slot)
            negate = (boundary_sign >> face) & 1
            term = m.reconstruct(half, face, negate)
            if negate and -32768 in half:
                events.add("merge: negated halo component -32768")
            zero_terms += not any(half)
            terms.append((term, exponent))
        if zero_terms == len(terms) - 1:
            events.add("merge: every halo term zero")
        elif zero_terms:
            events.add("merge: some halo terms zero")
        exponents = [e for _, e in terms]
        if max(exponents) - min(exponents) > 20:
            events.add("merge: exponent difference above 20")
        sums, largest = m.merge_sums(terms)
        if max(m.width(v) for v in sums) >= 22:
            events.add("merge: sums of 22 bits (largest possible)")
        renormalise_events(sums, largest - 3, "merge: ", events)
        merged, merged_exponent = m.merge(terms)
        if not any(merged):
            events.add("merge: zero result")

        blocks, clover_exponent = m.unpack_clover(clover_words[site])
        if not any(merged):
            events.add("clover: zero spinor input")
        if clover_exponent in (-128, 127):
            events.add("clover: clover exponent %d" % clover_exponent)
        if any(block[i][j][1] == 32768 for block in blocks for i in range(6) for j in range(6)):
            events.add("clover: conjugate of imaginary -32768")
        sums = m.clover_sums(blocks, merged)
        if max(m.width(v) for v in sums) >= 35:
            events.add("clover: sums of 35 bits (largest possible)")
        renormalise_events(sums, merged_exponent + clover_exponent, "clover: ", events)

    counts = {}
    for events in per_site.values():
        for event in events:
            counts[event] = counts.get(event, 0) + 1
    return counts


EDGE_RULES = (
    "gather: zero input",
    "gather: input exponent -128",
    "gather: input exponent -127",
    "gather: input exponent 127",
    "gather: input component -32768 or 32767",
    "gather: right shift",
    "gather: rounds to 32768, saturated",
    "gather: exponent overflow, saturated",
    "gather: exponent underflow, zero spinor",
    "merge: local zero input",
    "merge: halo zero input",
    "merge: every halo term zero",
    "merge: some halo terms zero",
    "merge: local input exponent -128",
    "merge: local input exponent -127",
    "merge: local input exponent 127",
    "merge: halo input exponent -128",
    "merge: halo input exponent -127",
    "merge: halo input exponent 127",
    "merge: local input component -32768 or 32767",
    "merge: halo input component -32768 or 32767",
    "merge: negated halo component -32768",
    "merge: exponent difference above 20",
    "merge: right shift",
    "merge: sums of 22 bits (largest possible)",
    "merge: exponent overflow, saturated",
    "merge: overflow with a non-zero value rounded to 0",
    "merge: exponent underflow, zero spinor",
    "merge: zero result",
    "clover: zero spinor input",
    "clover: clover exponent -128",
    "clover: clover exponent 127",
    "clover: conjugate of imaginary -32768",
    "clover: sums of 35 bits (largest possible)",
    "clover: exponent overflow, saturated",
    "clover: exponent underflow, zero spinor",
)

MINIMUM_SITES = 3


# ======================================================================
# Case files
# ======================================================================

CASES = (
    ("workload", 1, 0, 0x00),
    ("second",   2, 1, 0xC0),
    ("edge",     3, 0, 0x5A),
)


def write_hex(folder, stem, seed, lines):
    header = "// generated by model/gen_cases.py from seed %d; do not edit" % seed
    with open(os.path.join(folder, stem + ".hex"), "w", newline="\n") as handle:
        handle.write("\n".join([header] + lines) + "\n")


def build(name, seed, parity, boundary_sign):
    rng = random.Random(seed)
    if name == "edge":
        even, local, halo, clover = edge_case(rng, boundary_sign)
    else:
        even, local, halo, clover = random_case(rng)

    even_bank = [m.pack_spinor(*spinor) for spinor in even]
    clover_words = [m.pack_clover(*blocks) for blocks in clover]
    hop_sums = []
    for spinor in local:
        hop_sums += m.spinor_beats(m.pack_spinor(*spinor))
    flits = [m.pack_flit(*halo[slot], slot, parity) for slot in range(m.SLOTS)]
    ingress = list(flits)
    rng.shuffle(ingress)

    even_dma = m.bank_dma_words(even_bank)
    clover_dma = m.clover_dma_words(clover_words)
    memories = m.Memories()
    for address, word in enumerate(even_dma):
        memories.dma_write(address, word)
    for n, word in enumerate(clover_dma):
        memories.dma_write(m.clover_dma_address(n // 6, n % 6), word)

    result = m.exchange(memories.even, [memories.clover_words(s) for s in range(m.SITES)],
                        hop_sums, ingress, boundary_sign, parity)
    files = {
        "config":  ["%02x" % boundary_sign, "%x" % parity],
        "even":    ["%064x" % word for word in even_dma],
        "clover":  ["%064x" % word for word in clover_dma],
        "hop_sum": ["%032x" % word for word in hop_sums],
        "ingress": ["%064x" % word for word in ingress],
        "egress":  ["%064x" % word for word in result["egress"]],
        "odd":     ["%064x" % word for word in m.bank_dma_words(result["odd"])],
        "hop_out": ["%032x" % word for word in result["hop_out"]],
    }
    rules = edge_rules(even_bank, clover_words, hop_sums, flits, boundary_sign)
    return files, rules


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vectors.")
    parser.add_argument("--out", default="tests/cases", help="case folder")
    parser.add_argument("--report", action="store_true", help="print the edge rule counts")
    arguments = parser.parse_args()

    for name, seed, parity, boundary_sign in CASES:
        files, rules = build(name, seed, parity, boundary_sign)
        folder = os.path.join(arguments.out, name)
        os.makedirs(folder, exist_ok=True)
        for stem, lines in files.items():
            write_hex(folder, stem, seed, lines)

        if name != "edge":
            continue
        missed = [rule for rule in EDGE_RULES if rules.get(rule, 0) < MINIMUM_SITES]
        if arguments.report:
            for rule in EDGE_RULES:
                print("%-55s %3d" % (rule, rules.get(rule, 0)))
        if missed:
            print("edge case misses: %s" % ", ".join(missed), file=sys.stderr)
            return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
