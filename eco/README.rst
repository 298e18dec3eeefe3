.. ===========================================================================
.. README.rst : stepping A1 patch and its gate count
.. ===========================================================================

=================================
Deming-LPM Stepping A1 RTL Change
=================================

Stepping A1 is a metal-only respin of the A0 routed database. Its RTL is the
A0 RTL with ``a1.patch`` applied to a copy, so the files in ``rtl/`` always
describe A0 and the A0 database can be rebuilt from them.

1. Changes
==========

The patch holds the three changes of the Deming-LPM Interface
Specification, sections 2.3 and 3.2, listed below.

======  ==========================================  ====================  ==========
Change  Function                                    File                  Budget
======  ==========================================  ====================  ==========
1       a node whose ``child_base`` is 511 ends     ``lpm_walk_stage``    30 cells
        the walk at next hop ``leaf_base``
2       ``STATUS`` bit 16 records a label-table     ``lpm_cmd_core``      30 cells
        parity error until a write of 1 clears it
3       ``ID`` reads 0x4C50_4D11, with              ``lpm_apb_if``        30 cells
        ``stepping`` at 1
======  ==========================================  ====================  ==========

Change 1 decodes the all-ones base from the node word's read register and
turns ``slot_child`` and ``slot_leaf`` off, so every slot takes the path of an
empty slot to the node's default. Change 2 adds one flop, set by the label
parity error pulse and cleared by the ``STATUS`` write strobe with data bit
16, and joins it into the ``STATUS`` read data. Change 3 sets ``ID`` bit 4,
the stepping field, so that software can tell the steppings apart.

2. Applying the patch
=====================

The patch applies with ``patch -p1`` at the top of a copy of the repository
tree, for example::

    mkdir -p build/a1
    cp -r rtl build/a1/
    patch -p1 -d build/a1 < eco/a1.patch

3. Hooks in A0
==============

A metal-only change can rewire existing nets and use spare cells, but it can
neither add nor resize an instance. The A0 RTL therefore keeps the nets that
the change taps, as listed below.

======================  ======================================================
Net                     Held in A0 by
======================  ======================================================
``slot_leaf``           keep attribute; it masks the leaf step, which
                        counts only the slots below this one
``g_child.slot_child``  keep attribute; its only load is the walking flag
``node_word[40:32]``    read register outputs with spare fanout
``status_write``        keep attribute in ``lpm_cmd_core``
``_0399_`` and the      nets of A0's APB read data logic (local read enable,
offset decode           offset decode, the core read term of bit 4), present
                        in the flow's synthesis and in the routed netlist
======================  ======================================================

A kept net is not enough on its own, because synthesis removes any gate
that is redundant in A0. An earlier form counted the slot's own leaf bit and
masked the count with ``slot_leaf``. The mask on the top count bit, which only
a full leaf map can set, was dropped, so the forced net would not have reached
it. The proof of section 4 finds such a case.

4. Gate count
=============

``count_a1_gates.sh`` reads the flow's synthesis of both steppings
(``make synth a1-synth``, hierarchy kept), since the ECO places its gates on
that A0 netlist and change 3 names nets that only it holds. It places the A1
gates on the A0 netlist at the hooks (``a1_netlist.py``), and proves every
changed module equal to its A1 synthesis, with registers matched by name and
cut. The script prints the cells added per instance next to the difference of
the A1 synthesis, which restructures the touched modules and is given for
reference only. It fails when a change exceeds its budget, a hook is missing
or a proof fails. Placing the gates without the complement rule below left
walk 6 unequal to its A1 synthesis, and the proof failed on it.

The cells that the changes take from the spare groups are listed below.

======  ===============  ===========================================  =====
Change  Instance         Cells                                        Count
======  ===============  ===========================================  =====
1       each of walks    2 ``and4``, 1 ``and3``, 2 ``nor2b``          5
        1 to 5
1       walk 6           2 ``and4``, 1 ``and3``, 2 ``nor2b``          5
2       command core     next state: 1 ``and3``, 5 ``nor2b``;         22
                         repeaters: 3 ``and3`` from the reset
                         tree, 3 ``and3`` to the read data; read
                         data: 1 ``and3``, 8 ``nor2b``; one flop
3       APB interface    1 ``and3``, 2 ``nor2b``                      3
======  ===============  ===========================================  =====

Walk 6 needs no ``nor2b`` for the child bit, because the last level ignores
the child map. In the A0 netlist part of walk 6's ``slot_leaf`` loads take
the net's complement from the input of the inverter that drives it, so
those loads move to one more ``nor2b`` that inverts the forced net. Change 1
takes 30 cells, change 2 takes 22 and change 3 takes 3, against 30 each.

The next-state gates of change 2 take the ``STATUS`` write strobe through two
gates only, because the strobe is the latest of their inputs. In the A0
layout of run-36 the flop, those gates and the ``STATUS`` read data all
stand in channel 2 beside the command core, and three repeaters carry the
flop's output 440 um to the read data. The reset tree's branch with room
under the fanout limit nearest to the hold term lies in channel 1, so three
more repeaters carry the core reset 1,940 um round rows B and C through the
east lane, and no cell drives more than about a quarter of either wire.
