Seventh sign-off run of the slice
=================================

``make signoff-hash_slice SIGNOFF_JOBS=6`` ran every check of the slice on the
GDS of signoff-6 (flow of commit 6871be7), now under the limits in which the
slice no longer runs the kit's density deck and both levels have a goal on
die area (commit 2c3177d). No stage of the slice was rebuilt. It took 11
minutes, 687 s of it to the end of ``drc``.

Verdict: **SIGNOFF PASS**, 30 checks pass, and frozen, rebuilt, levels and
faults have nothing to judge::

    PASS  drc          3 of 3 items passed, 687 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
            note: density was not checked
    PASS  lvs          10 of 10 items passed, 249 s
    SIGNOFF PASS hash_slice: 30 passed; not applicable: frozen, rebuilt, levels, faults

The die measures 1,213,700 um2 against the goal of 1,214,000 um2. Density is
judged by the top's own ``drc``, whose density deck reads the whole merged GDS
with the slices' fill.

Every other figure equals signoff-6: setup +0.019 ns and hold +0.048 ns over
every mode and corner, power 8.46 mW, coverage, mutants, gatesim 24 of 24
(MBIST with an injected SRAM fault among them, on the synthesized and the final
netlist).

Worst setup path
----------------

The +0.019 ns is the func and mbist mode at the slow corner, from
``u_engine.phase`` to ``u_engine.read_index1[5]``, one of the read-index paths
that compute the alternate bank's index from the hash::

    2.0197 ^ u_engine.phase$_DFF_PN0_/CLK (sg13g2_sdfrbpq_1)
    2.5607 v u_engine.phase$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
    ...   33 cells between the two registers, 21 of them nand2 of the hash's XOR network
    9.9790 v u_engine.read_index1[5]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
    1.9154   capture clock at the register (10.6104 - 8.695), behind the clock gate u_engine.u_gate_read
    0.0191   slack (MET)

The data path itself takes 7.96 ns of the 8.695 ns period. What limits it is
the depth of the index logic: the phase select, the seeded XOR of the address
bits and the AND of two parities of the other bank's rows come one after the
other in a single cycle. Placement buffers on two high-fanout nets of that
logic (``place4594``, ``place4593``, ``place4398``, ``place4255``,
``place4034``) add 1.44 ns. The capture register sits 0.10 ns earlier in the tree than the launch
register, so the tree gives the path nothing.
