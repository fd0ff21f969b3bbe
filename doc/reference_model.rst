.. ======================================================================
.. reference_model.rst
.. Bit-exact reference model and testbench vectors
.. ======================================================================

==========================================
Orsay-HXE reference model
==========================================

1 Function
==========

The reference model (``model/hxe_model.py``) computes, bit for bit, what
Orsay-HXE delivers at its data ports for one operator application. It is
written in Python 3.11 with the standard library only, and it follows the
block specification section by section. The testbench does not run the model.
It reads the vectors that ``model/gen_cases.py`` writes from it.

An application is computed from the following inputs: the even spinor bank,
the clover words of the 64 odd sites, the 256 hop-sum beats, the ingress
flits in arrival order, ``BOUNDARY_SIGN`` and the exchange parity. The model
returns the 160 egress flits, the odd spinor bank after the merge and the
256 ``hop_out`` beats. The banks are filled through the DMA address map, so
the clover words reach the model through the same macro and row placement
as in the block.

The functions below make up the model. Every one works on exact Python
integers, and no floating point is used.

===================== ============= ============================================
function              section       result
===================== ============= ============================================
``renormalise``       4.1           16-bit components and 8-bit exponent
``project``           4.2           half-spinor of one face
``reconstruct``       4.3           exact 17-bit spinor term, negated on request
``merge``             4.4           aligned sum of the local and remote terms
``clover``            3.5, 4.5      product of both Hermitian blocks
``SLOT_TABLE``        2.1, 2.2      face, odd site and even site of each slot
``pack_*, unpack_*``  3.2 to 3.5    spinor words, beats, flits, clover words
``dma_decode``        6             bank, site and half or pair of an address
``Memories``          5, 6          bank images written by DMA words
``receive``           7             halo slots and error counts of one exchange
``exchange``          1             egress, odd bank and ``hop_out``
===================== ============= ============================================

2 Gamma matrices
================

The model holds the four gamma matrices of the chiral basis that the
projection table of the specification implies. Rows 0 and 1 of each matrix
are the table itself, and rows 2 and 3 follow from hermiticity. The test
checks that the matrices are Hermitian and anticommute, that gamma_5 is
diagonal with opposite signs on spins 0 and 1 and on spins 2 and 3, and that
every commutator keeps the two spin pairs apart, so the clover term is the
two blocks of section 3.5. The projection table and the reconstruction table
both follow from these matrices for all eight faces, with no mismatch.

3 Arithmetic points fixed by the model
======================================

The specification leaves the following points open or states them only
implicitly. The model applies the rules below, and the vectors depend on
them.

============================== ==============================================
point                          rule applied
============================== ==============================================
exponent overflow              A component is saturated by the sign of its
                               rounded value. A non-zero value that rounds
                               to 0 stays 0.
input exponent -128            Taken at face value (m * 2^-128). Only the
                               result of a renormalisation uses -128 as the
                               zero spinor marker.
largest exponent of the merge  Every term counts, whatever its components.
                               A zero term at -128 never raises it.
clover site of a DMA address   (addr[9:3] - 32), which equals addr[8:3] - 32
                               taken modulo 64
conjugate of -32768            +32768, exactly (17-bit operand)
============================== ==============================================

The widest exact values that reach a renormalisation are listed below, for
sizing the data path.

=================== ============= ===========================================
unit                width (bits)  case
=================== ============= ===========================================
projection          17            two components of -32768 or 32767
reconstruction      17            negation of -32768
merge, one term     20            a 17-bit term with three guard bits
merge, sum          22            local sum and four remote terms in phase
clover product sum  35            row 0 with every clover field at -32768
                                  and every spinor component -32768+32767i
=================== ============= ===========================================

The exponent before clamping lies in -146..130 in the merge and in
-271..273 in the clover engine. An alignment shift of 20 or more leaves 0 or
-1 in the merge, so the shift can be clamped at 20.

4 Checks
========

``python3 model/test_hxe_model.py`` runs the checks below with plain asserts.
It prints ``model: N passed, N failed`` and exits non-zero on a failure. The
run takes under a second.

========================================== ====================================
check                                      content
========================================== ====================================
``test_gamma_algebra``                     section 2 above
``test_projection_table_from_gamma``       table of 4.2 equals rows 0 and 1
``test_reconstruction_table_from_gamma``   rows 2 and 3 of 1 + sigma*gamma_mu
                                           equal the table of 4.3 applied to
                                           rows 0 and 1, for each face
``test_projection_then_reconstruction``    exactly (1 + sigma*gamma_mu) psi,
                                           200 random spinors, 8 faces
``test_renormalise_properties``            2,000 random vectors of 1 to 40
                                           bits, within half a unit of the
                                           last place
``test_*_hand`` (five checks)              hand-worked renormalisations,
                                           half-spinors, terms, sums and
                                           products, including rounding to
                                           32768, overflow, underflow and
                                           zero spinors
``test_projection_value``                  floating-point value within half a
                                           unit
``test_merge_value``                       floating-point sum within one guard
                                           unit per term plus half a unit
``test_clover_value``                      Hermitian 6x6 blocks against the
                                           spinor in floating point, within
                                           half a unit
``test_clover_range``                      35-bit sum of the widest product
``test_slot_table``                        slot formulas of 2.1 against the
                                           coordinates and the slot order
``test_packing``, ``test_dma_map``         bit positions and the address map
``test_receive``                           range, parity and duplicate drops
``test_exchange``                          a random application against its
                                           parts
``test_cases``                             every committed case recomputed
                                           from its own input files
``test_cases_match_generator``             committed files equal a fresh
                                           generator run, line for line
========================================== ====================================

Breaking one rule in a copy of the model makes the checks fail. With rounding
by truncation, seven checks fail. With the sign of spin 3 on the z axis
flipped in the reconstruction table, five checks fail.

5 Test cases
============

``make cases`` runs ``python3 model/gen_cases.py --out tests/cases``. Each
case is drawn from its own seed with Python's ``random.Random``, so a re-run
writes byte-identical files. Every file starts with the line
``// generated by model/gen_cases.py from seed S; do not edit`` and holds one
hexadecimal word per line, most significant digit first, which ``$readmemh``
reads directly.

The following files make up a case.

=============== ====== ====== ============================================
file            lines  digits content
=============== ====== ====== ============================================
``config.hex``  2      2, 1   ``BOUNDARY_SIGN``, then the exchange parity
``even.hex``    128    64     DMA words for 0x000..0x07F
``clover.hex``  384    64     DMA words for 0x100 + 8*s + j, j = 0..5
``hop_sum.hex`` 256    32     hop-sum beats, site 0 beat 0 first
``ingress.hex`` 160    64     ingress flits in sending order (shuffled
                              slots, the case's parity, bits 255:209 zero)
``egress.hex``  160    64     expected egress flits, slot 0 first
``odd.hex``     128    64     expected odd bank as DMA words for
                              0x080 + 2*s + half (reference only)
``hop_out.hex`` 256    32     expected ``hop_out`` beats, site 0 beat 0 first
=============== ====== ====== ============================================

The three cases are listed below. A case is complete in itself, so the even
and clover banks must be filled from its own files before its exchange.

============ ==== ====== ============== ========================================
case         seed parity BOUNDARY_SIGN  data
============ ==== ====== ============== ========================================
``workload`` 1    0      0x00           random components over the full range,
                                        exponents in -20..20, Hermitian clover
                                        blocks with diagonals 16384..32767,
                                        off-diagonal parts within +-2048 and
                                        e_C in -18..-12
``second``   2    1      0xC0           as ``workload`` from another seed, run
                                        as the second exchange after reset
``edge``     3    0      0x5A           corner cases, listed below
============ ==== ====== ============== ========================================

The ``edge`` case assigns one kind of data to every eighth site. Even sites
hold zero spinors, components of -32768 and 32767, small components at -127,
and full components at -128 and 127. Odd sites hold zero spinors, exponent
differences of 21 to 255, terms at 127 that add in phase (on four corner
sites with four remote terms, for the widest merge sum), small terms near
-128, the widest clover product, clover exponents of 127 and -128, inputs at
-128, -127 and 127, and ordinary data with a zero t term. The generator counts
the sites that hit each rule and fails when any rule is hit on fewer than
three. The counts are listed below (even sites for the gather, odd sites for
the merge and the clover engine).

=================================================== =====
rule                                                sites
=================================================== =====
gather: zero spinor                                 8
gather: input exponent -128, -127, 127              8, 16, 16
gather: input component -32768 or 32767             24
gather: sum needs a right shift                     40
gather: rounds to 32768, saturated to 32767         19
gather: exponent overflow, saturated                8
gather: exponent underflow, zero spinor             9
merge: zero local hop sum                           8
merge: every halo term zero                         20
merge: some halo terms zero                         6
merge: local exponent -128, -127, 127               6, 6, 14
merge: halo exponent -128, -127, 127                8, 6, 18
merge: local or halo component -32768 or 32767      26, 18
merge: negated halo component -32768                15
merge: exponent difference above 20                 28
merge: 22-bit sums                                  4
merge: exponent overflow, saturated                 18
merge: overflow with a non-zero value rounded to 0  14
merge: exponent underflow, zero spinor              8
merge: zero result                                  16
clover: zero spinor input                           16
clover: clover exponent -128, 127                   4, 4
clover: conjugate of imaginary -32768               8
clover: 35-bit product sums                         8
clover: exponent overflow, saturated                16
clover: exponent underflow, zero spinor             4
=================================================== =====

``python3 model/gen_cases.py --report`` prints these counts.
