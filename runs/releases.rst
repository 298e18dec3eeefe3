.. ===========================================================================
.. releases.rst : releases of the slice and their release runs
.. ===========================================================================

======================
Deming-LPM Releases
======================

Each release is one commit, built by its release run from a clean clone of
that commit with no ``build/``. The releases are listed newest first. The
run records beside this file give each release run in full.

Release 1.4's A0 breaks the antenna rule in the GDS on five nets of
``u_label`` when the metal inside the SRAM is counted (``run-38.rst``), and
its A1 keeps those nets. The layouts with antenna diodes at the SRAM pins
(``run-39.rst``) have not been released, since their A1 still breaks the
rule on two nets (``run-40.rst``).

1. Release 1.4
==============

Release 1.4 is commit 0756471. It takes the core reset off ``LABEL_BASE``
(commit 0636f9c), so that labeled keys accepted as soon as ``key_ready``
rises after a core reset use the base that software set. In release 1.3
and earlier a core reset cleared ``LABEL_BASE`` to 0, and software had to
write it again before labeled traffic resumed. Every layout was built
again from the RTL and closed in run-36. The design is that of commit
1877114, and the two commits after it add run-36's records and the new
figure of the pending correlation row.

Its release run (run-37) is ``make signoff SIGNOFF_FLAGS=--record`` in a
clean clone of 0756471 with no ``build/``, at eight threads a flow. It
built all three layouts to GDS, every ECO included, in 92 minutes, and
ended:

.. code-block:: text

   make signoff-compact: the project's own checks passed
   make signoff-compact: SIGNOFF PASS deming_lpm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` on the same build then passed for all three:
``deming_lpm: 30 passed``, ``deming_lpm-a1: 31 passed`` and
``deming_lpm_compact: 30 passed``. The final DEF files equal run-36's,
and ``runs/signoff.csv`` is unchanged. Release 1.4 is signed off, with one
project target of the derivative open in ``signoff/pending`` (the
correlation of the global route with the routed database, met in six of
nine path groups). The commits of the release are listed below.

==========  ================================================================
Commits     Change
==========  ================================================================
0636f9c     ``LABEL_BASE`` without reset
4c8c394     documents: the new behaviour and thirteen statements made exact
dc7a0cc     testbench: labeled keys through six minimum core resets
a571d35     flow calls at ``-j1``, so fill never reads an unwritten route
7cc4a84     A0's ECO clock rule splits leaves over 0.15 ns on extraction
22f66c0     A1 frozen exceptions with the new A0's names
728554e     the derivative holds the issue unit and key queue in channel 1
89054f8 to  A0's ECO buffers weak drivers within 0.3 ns of failing; A1's
f3b172c     change 2 reaches the reset tree through three repeaters
33ac007     comment only (A1's ECO script)
e14291b,    the derivative's ECO splits leaves over the fanout limit and
1877114     repairs hold on new leaves against more uncertainty
923008e,    documents, records, pictures and spare maps of run-36
0756471
==========  ================================================================

2. Release 1.3
==============

Release 1.3 is commit 8403836. Its release run (run-34) is ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of that commit with no
``build/``, at eight threads a flow. It built both steppings and the
compact derivative from the RTL, every ECO included, in 131 minutes, and
ended:

.. code-block:: text

   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``signoff run --release`` was then run on the same build for each
configuration and passed: ``SIGNOFF PASS deming_lpm: 30 passed``, ``SIGNOFF
PASS deming_lpm-a1: 31 passed`` and ``SIGNOFF PASS deming_lpm_compact: 30
passed``, each with the record compared to ``signoff.csv``. The
derivative's was made twice, because a picture target from a second
checkout rewrote its synthesized netlist in the release build during the
first (``run-34.rst``, section 3). A0's and A1's final DEF equal run-27's
by md5 and their GDS by content (KLayout ``strmcmp``), so their rows of
``signoff.csv`` are unchanged.

Release 1.3 is signed off for all three layouts, with one project target
of the derivative open in ``signoff/pending`` (the correlation of the
global route with the routed database, met in four of nine path groups).
It adds to release 1.2 the compact derivative with its own setup, outline,
estimates, clock rules, checks and views. The scripts that it shares with
A0 and A1 leave their results unchanged.

The commits after 8403836 change no RTL, constraint or limit, and the one
flow script that they change rebuilds run-34's final DEF. They are listed
below.

==========  ================================================================
Commits     Change
==========  ================================================================
7a833dc     records of run-34, documents and the derivative's picture
2510119     stage stamps name their inputs relative to the checkout, so a
            second checkout whose ``build/`` links to this one's no longer
            rebuilds the flow; an existing build reruns every stage once
4365ec9,    the two leaf loops of ``flow/deming_lpm/post_cts.tcl`` share one
3ef0cb8     procedure; built from an empty ``build/``, A0, A1 and the
            derivative give run-34's final DEF by md5 and GDS by content
a09f803 to  records and README wording
483df41
f057f4c     the memory test over APB with its three injected faults, in
            CI (run-35)
79b5524     the scan report of the registers and cells at the macro pins
fc452c4,    the Integration Notes' scan and memory test sections, run-35's
32a7914     record and the short README
60bdc10     the memory test on A1's RTL (``make memory-test-a1``)
fcb3bf7 on  the record of that run and document wording
==========  ================================================================

3. Release 1.2
==============

Release 1.2 is commit b1f5e0a. Its release run (run-27) is ``make signoff
SIGNOFF_CONFIG="signoff/deming_lpm.toml --record" SIGNOFF_A1_FLAGS=--record``
in a clean clone of that commit with no ``build/``, at eight threads. It
built both steppings from the RTL, the A0 ECO and the A1 ECO included, in
160 minutes, and ended:

.. code-block:: text

   make signoff: the project's own checks passed
   make signoff: SIGNOFF PASS deming_lpm: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS deming_lpm-a1: 30 passed; not applicable: rebuilt, levels, faults, record

``signoff run --release`` was then run on the same build for each
configuration and passed: ``SIGNOFF PASS deming_lpm: 30 passed`` and
``SIGNOFF PASS deming_lpm-a1: 31 passed``, each with the record compared
to ``signoff.csv``. Release 1.2 is signed off. It adds to release 1.1 the
antenna repeater of change 2, change 3 (``ID`` reads 0x4C50_4D11 in A1),
the A1 tests that kill mutants 1 and 19, and the random-start reset runs
with their assertion fix, which leaves A0's synthesized netlist unchanged.

4. Earlier releases
===================

Release 1.1 was commit 4dd0a8a (run-25): A0 signed off, A1 open on one
antenna net. Release 1.0 was commit 110858b (run-23). Its A0 passed every
check. Its A1 failed setup (-3.648 ns) and electrical limits at the flop of
change 2, had three antenna nets open and rerouted 21 untouched nets.
