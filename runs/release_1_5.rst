Release 1.5: spare cells and a metal-programmable ID
====================================================

Release 1.5 is the 115.2 MHz grade rebuilt as base layout R9 with spare
cells and tie-driven ``ID`` bits, and a metal-only change of R9 (layout R9m)
that sets ``ID`` to 0x5EED1102. This record gives the synthesis, the
layouts, the change and the sign-off runs, each with the build that made
its figures.

Synthesis
---------

The first netlists kept the identity wrapper inside the block with
``set_dont_touch`` on its instance. Held against the same recorded choices
(``synthesize -like``), the two identities gave different blocks::

    0x5EED0101   135,509 cells, 16,154 registers, met with 0.08 ns by the estimate
    0x5EED1102   136,236 cells, 16,154 registers, met with 0.20 ns by the estimate
    254 of 254 operators are built as the file of -like tells (both)

Synthesis reads the tie cells' values from Liberty, and a change of three
constants redrew sizes and buffers over the whole block, so a comparison
"only in the identity pins" could never pass. Keeping the wrapper as a
separate module with kept ports gave the same spread (135,013 and 134,377
cells) and dropped the unused tie of every pair. The fix reads the wrapper
as a box in the block's synthesis and builds it on its own with every cell
kept. The block's text then does not depend on the value, and the block
netlists of R9 and of release 1.5 are byte for byte the same (135,010
cells). A first layout linked the two modules and named the ties
``u_reg_port.u_id/g_bit[N].u_high``; the router's SPEF then escaped the dots
but not the '/', and the views check stopped on 273 nets and pins that
OpenROAD could not find. ``scripts/inline_wrapper.py`` now writes the 64
ties into the block as ``u_reg_port.u_id.g_bit[N].u_high`` and ``.u_low``.

The netlist gate on R9's synthesis and release 1.5's (``make metal-diff``)::

    allowed move: _126339_/A: u_reg_port.u_id.g_bit[0].u_high/L_HI -> u_reg_port.u_id.g_bit[0].u_low/L_LO
    allowed move: _149516_/A1: u_reg_port.u_id.g_bit[1].u_low/L_LO -> u_reg_port.u_id.g_bit[1].u_high/L_HI
    allowed move: _149588_/A1: u_reg_port.u_id.g_bit[12].u_low/L_LO -> u_reg_port.u_id.g_bit[12].u_high/L_HI
    netlist diff: 135073 and 135073 instances, 3 differences, 3 allowed moves, 0 not allowed

The RTL links (``make equiv-id``, ``make equiv-synthesis``) all end exit 0:

=========================  =============================================================  =======
link                       golden against candidate                                       time
=========================  =============================================================  =======
id_base                    1.4 RTL against 1.5 RTL at 0x5EED0101, from reset              13 s
id_value                   1.4 RTL with 0x5EED1102 written in against 1.5 RTL at its own  14 s
id_broken (must differ)    1.4 RTL against 1.5 RTL at its own: difference at reg_rdata[0]  26 s
rtl_to_synthesis           1.5 RTL against the block netlist, wrapper a box on both sides  71 s
identity_wrapper           wrapper RTL against the wrapper netlist                         0 s
identity_joined            the two modules against the netlist with the ties written in   3 s
synthesis_to_merged        release 1.5 synthesis against R9m's netlist, clones merged      5 s
=========================  =============================================================  =======

Layout R9
---------

R9 is the flow variant ``spare`` at 8.680 ns with 1.4's floorplan, frozen
outline and R7's pins. The spare and pair check after each stage
(``make spare-checks``)::

    spare check (floorplan): 32 ID pairs; 226 passed, 0 failed
    spare check (place): 32 ID pairs, 2972 spare cells (34038.1 um2) in 80 clusters, farthest cell 284.6 um from a cluster; 11953 passed, 0 failed
    spare check (final): 32 ID pairs, 2972 spare cells (34038.1 um2) in 80 clusters, farthest cell 285.5 um from a cluster; 11953 passed, 0 failed

The first trial of the variant set ``dont_touch`` on the ties in the
footprint hook, which runs after the floorplan stage's dead-logic removal:
32 of the 64 ties were gone. The hook now runs before the floorplan
(``PRE_FLOORPLAN_TCL``). The worst tie-to-reader distance is 10.3 um.

Chains: 6 x 2,277 and 1 x 2,278 on ``core_clk``, 294 on ``ctl_clk``, no spare
in any. R9 has one more ``core_clk`` flop than R8 (15,940), because the
broadcast cloning made 80 copies where R8's made 79; the synthesized
registers are the same 16,154.

Spare cells by type (``build/spare/spares/manifest.txt``):

=================================================  =====
type                                               count
=================================================  =====
inv_1, inv_2, inv_4                                184, 80, 80
buf_1, buf_2, buf_4                                88, 88, 80
nand2_1, nand2b_1, nand3_1, nand3b_1, nand4_1      172, 80, 80, 4, 8
nor2_1, nor2b_1, nor3_1, nor4_1                    164, 88, 84, 4
and2_1, and3_1, and4_1, or2_1, or3_1               88, 4, 4, 80, 4
a21oi_1, a21o_1, a22oi_1, a221oi_1, o21ai_1        80, 4, 96, 84, 80
mux2_1, xor2_1                                     80, 80
dfrbpq_1 (reset flop), sdfrbpq_1 (scan flop)       84, 80
tiehi, tielo (spares)                              80, 80
tielo (tie-offs of the spares' inputs)             680
=================================================  =====

Metal-only change R9m
---------------------

``make metal`` on R9's routed DEF (md5 e16dccd0)::

    metal eco: 152440 nets held, 6 nets to route
    check: 307434 cells (153375 fillers), 0 changed
    check: 6 nets changed of 152446, 6 in the patch
    check: masks changed: Metal1 Metal2 Metal3 Via1 Via2
    router DRC around the edits: 0 at the start, 0 after
    router DRC with a short added: 1

The three read pins moved to the other tie of their own pair (1.7, 4.1
and 4.6 um away), so no spare was used and all 2,292 spare gates and flops are
left. The three nets that lost their reader lost their wires, and the
three that gained one were routed on Metal1 to Metal3. R9m's DEF has md5
6b896245.

Sign-off
--------

S9 judged R9 with ``signoff/seedeater_spare.toml`` (bench and RTL at
0x5EED0101) and S9m judged R9m with ``signoff/seedeater_metal.toml``
(0x5EED1102, ``[frozen]`` against R9's DEF). Both layouts time alike,
since the change touches six nets of the control-clock read path:

==================================  ============  ============  ============
figure                              R8 (S8c)      R9 (S9)       R9m (S9m)
==================================  ============  ============  ============
setup, func, slow                   +0.483 ns     +0.187 ns     +0.187 ns
setup, shift, slow                  +2.929 ns     +2.461 ns     +2.461 ns
hold, fast                          +0.078 ns     +0.076 ns     +0.076 ns
power on the workload               89.40 mW      89.69 mW      89.69 mW
IR drop VDD / VSS                   0.046/0.065%  0.044/0.055%  0.044/0.055%
synthesized cells                   135,347       135,063       135,063
placed cells (with fillers apart)   150,784       154,049       154,049
port registers from the mean        62 ps         105 ps        105 ps
==================================  ============  ============  ============

The setup slack is 0.30 ns less than R8's: R9's synthesis is a fresh
one, and its flow ended at +0.260 ns where R8's ended at +0.606 ns; the
spares take no timed path. Every stage of the balance check still lies
inside its window. The frozen check of S9m::

    base_layers 0 changes, pins 0 changes, outline 0 changes, clock_tree 0 changes
    layer/Metal4, Metal5, TopMetal1, TopMetal2, Via3, Via4, TopVia1, TopVia2: 0 changes
    nets_rerouted 6, cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0

and the fault that makes the bench expect R9's identity was caught::

    expected_id: caught by bench:run/test=ctl_reset,seed=6: BENCH FAIL 854.4 ns [ctl_reset]
      read across a control reset: register 000 reads 5eed1102, expected 5eed0101

Not run: a GDS XOR of R9m against R9 (the frozen check compares the
databases, and ``scripts/metal_eco_def.py`` the DEFs), the extra DRC rules
on R9 itself, and density.
