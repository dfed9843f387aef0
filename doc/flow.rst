Building the releases
=====================

Release 1.2 is release 1.1's layout of both levels with a metal-only patch of the partition. ``make signoff`` therefore
builds release 1.1 first, from the committed files, and then patches it, so that every release 1.2 figure comes from one
clean checkout.

Release 1.1's layouts
---------------------

The partition's ``base`` flow variant is release 1.1's. Its neighbor OR arms a masked strip, which the current RTL no
longer does, so the base variant reads the two units that release 1.2 changed (``hit_start.sv`` and
``tpg_partition.sv``) from ``rtl/release_1_1/partition/``. These are byte-for-byte the files of release 1.1, and the
flow puts them in the same place of its file list. ``PARTITION_RTL_RELEASE`` makes the choice: it is ``1_1`` for the base
variant and ``current`` for any other, and you can set it on the command line. Synthesis of the base variant gives release
1.1's netlist again, apart from the file names in its source attributes, which the layout does not read.

The top is built as in release 1.1, on the base partition's views in ``build/partition/views`` and its GDS. Once both
levels are routed, ``make release-start-check`` compares the DEF that each level's final report writes with run R7's
(``runs/release_1_1_digests.txt``), and fails the build if either differs. It compared the databases themselves up to
release 1.2's build, which failed in run R8 on the top, because the top's database keeps the absolute path of each
module's source and so names the checkout's folder. ``make release-start-check-fails`` shows the check failing on the
patched partition.

The patch
---------

``make partition-eco`` builds the ``eco`` flow variant from the base variant's ``6_final.odb``:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - ``partition-eco-synth``
     - the flow's synthesis
     - synthesizes the current RTL into ``eco/1_2_yosys.v``, which the equivalence check compares with the patched
       netlist
   * - ``partition-eco-patch``
     - ``flow/partition/eco_patch.py``
     - takes an inverter and a NOR gate from a spare cluster for each strip, assigned at the least pin distance, and
       makes the armed register's next state ``NOR(INV(old next state), mask)``; takes the used spares' inputs off their
       tie nets and drops the wiring of every net that changed
   * -
     - ``flow/partition/eco_route.py``
     - routes the changed nets on met1 to met3 in a session of their own, read from a DEF in which every other net is a
       special wire (with the router's patches), so that the router cannot move it
   * -
     - ``flow/partition/eco_splice.py``
     - copies the routed nets into the patched database as ``eco/6_1_fill.odb``
   * -
     - ``flow/partition/eco_check.py``
     - checks the whole spliced layout with the router's checker (``drt::check_drc``) against release 1.1's; a new
       violation blocks its spot for another round of routing and splicing, up to ``ECO_ROUNDS`` (4)
   * - ``partition-eco-finish``
     - the flow's ``do-6_report do-gds``
     - extracts, reports and streams the patched partition
   * - ``partition-eco-layers``
     - ``flow/partition/eco_layers.py``
     - names every layer whose shapes changed and the nets that changed it, and fails if a net outside the patch changed
   * - ``partition-eco-paths``
     - ``scripts/eco_paths.tcl``
     - gives the slack of the patched paths at ss and ff before and after the patch

``make partition-eco-views`` writes the patched partition's views into ``build/partition/views-eco``, one corner per
session. ``make top-eco`` copies the routed top into the top's ``eco`` variant and streams it again with the patched
partition's GDS; nothing of the top's own layout changes. The sign-off configurations read the ``eco`` variants, and
their ``[frozen]`` sections compare each level with release 1.1's database.

The routing session's own report is no judge of the spliced layout. With the held wires standing as loose rectangles
it flags some spacings that the real wires keep and misses others, so ``eco_route.py`` lists its violations and stops
only on one between two changed nets, and the whole-layout check decides. The patch trials T23 and T24 in the run
record Release 1.2 function and patch show both kinds.

Run order
---------

``make signoff`` runs the partition's base layout and views first. The top's layout then runs in the background while
the patch, the patched views, the partition's sign-off and its own checks run beside it. After both, the start check
and ``top-eco`` run, and the top's sign-off runs beside the own checks across both levels. The partition's sign-off must
pass before the top's, because the top's levels and LVS checks read its report. ``ECO_THREADS`` sets the
patch's router threads (four by default).
