Release 1.1 in ECO form
=======================

Release 1.1 was built from the working RTL. ``make layout`` rebuilt release 1.0 and took as its patch
whatever differed between that netlist and the synthesis of ``rtl/``, with the stage scripts of the working
flow, so a change of the working design for the faster grade would have changed the release 1.1 layout
(finding W1 of doc/design_review.rst). Release 1.1 is now an ECO in ``eco/1.1``. ``change.patch`` is the
change of ``rtl/``, ``tb/`` and ``doc/interface.rst`` between commits fa099b2 and cdaa955, and ``make eco11``
applies it to a copy of the release 1.0 sources in ``build/eco11``. Synthesis runs there by the copy's make
files, and the patch, ECO, final, GDS and views stages run with the copy as working folder, so they read its
flow, setup and constraints, which release 1.1 had not changed (``git diff fa099b2 cdaa955`` is empty for
``flow/lib``, ``flow/embrasure_rf/setup.tcl``, ``final.tcl``, ``constraints`` and ``tools/synth.tcl``). The
patch, metal-only ECO and views scripts and the register pairs are those of commit cdaa955, copied into
``eco/1.1``. ``make layout`` is again the full flow of the working netlist.

The runs below were made on the branch of this change, on eight threads, with the release 1.0 start
rebuilt in each build folder.

Rebuild from a clean clone
--------------------------

A clone of commit 0094298 (``REPOSITORY`` the working repository) with ``build`` a link to an empty folder under
``/var/cache`` (``EMPTY_FOLDER``) ran::

    git clone REPOSITORY clone && cd clone && git checkout eco-form
    ln -s EMPTY_FOLDER build
    make eco11_check THREADS=8

Both exports of commit fa099b2, for the start and for the copy, ran git in the clone while ``build`` was the
link. The build took 3 minutes 42 seconds, release 1.0 included. Release 1.0 was rebuilt and found equal to
its manifest as before, and the copy's synthesis gave a netlist of 50,532 cells whose SHA-256
(cb8bc407...f8f6) equals that of ``make synth`` on the working ``rtl/``, which is release 1.1's. The patch
stages gave the figures of the release record (runs/2026-12-20-eco-1.1.rst)::

    registers: 11288 in the new netlist, 11288 routed, 33 changed, 0 routed registers unused
    patch: 118 cells of the new netlist, 71 routed nets read, 30 routed nets whose loads move
    patch: build/patch/mapped.v, 151 gates on new cells
    after: setup SS +83.6 ps, hold FF +7.7 ps, hold SS +28.3 ps
    eco: nothing to fix, setup SS +83.6 ps, hold SS +20.8 ps, hold FF +7.7 ps

and the comparison with ``releases/1.1/manifest.sha256``::

    PASS views/embrasure_rf.lef: equal
    PASS views/embrasure_rf_ss.lib: equal
    PASS views/embrasure_rf_ff.lib: equal
    PASS views/embrasure_rf.sdc: equal
    PASS views/embrasure_rf_ff.sdc: equal
    PASS views/embrasure_rf.v: equal
    PASS views/embrasure_rf_ss.spef: equal
    PASS views/embrasure_rf_ff.spef: equal
    PASS pnr/final.def: equal
    PASS pnr/final.gds: equal but for its dates

The final DEF has the SHA-256 of the release (28d0819e...c3359).

After an edit of the working RTL
--------------------------------

In the same clone, the register ``slot_reg`` of ``rtl/rf_collector.sv`` was renamed ``slot_register``
(four lines, not committed) and ``make eco11_check THREADS=8`` ran again. It took 27 seconds. Every stage
was up to date and the comparison gave the same ten PASS lines::

    stage eco11_sources: up to date
    stage eco11_synth: up to date
    stage start: up to date
    stage eco11_pnr_logic: up to date
    stage eco11_pnr_patch: up to date
    stage eco11_pnr_eco: up to date
    stage eco11_pnr_final: up to date
    stage eco11_pnr_gds: up to date
    stage eco11_pnr_views_FF: up to date
    stage eco11_pnr_views_SS: up to date
    stage eco11_pnr_views_netlist: up to date
    stage eco11_pnr_views_gds: up to date

``make synth`` on the edited ``rtl/`` gave another netlist (SHA-256 ef252a1d...), which the patch finder
of the old flow would have compared with release 1.0. The edit was then reverted and that synthesis removed.
After the clone was brought to commit a62cccc, ``make eco11_check`` again found every stage up to date, in 25
seconds.

Equivalence of the release 1.1 netlist
--------------------------------------

The project's equivalence run on the patched netlist had ended undecided (finding W3). ``make equiv11``
proves the routed netlist of the ECO build against the copy's RTL, and takes the three register pairs of
``eco/1.1/eco_registers.txt``, which the patch finder uses, by renaming those registers of the netlist after
the RTL registers that they hold. The pairs alone did not decide it. A first form of the target, which also
gave the copy's synthesis stages as hints as ``make equiv`` does, ended undecided after 11 minutes, with
differences listed at most macro inputs. Those stages lead from the RTL to the copy's own netlist, which the
layout does not hold: it holds the release 1.0 netlist with the patch. Without them the proof decides.

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Run on the rebuilt netlist
     - Exit
     - Time
     - Target
   * - pairs, the copy's synthesis stages as hints
     - 2, undecided
     - 11 min 24 s
     - first form of ``equiv11``
   * - pairs, no hints
     - 0, equivalent
     - 49 s
     - ``equiv11``
   * - no pairs, no hints
     - 0, equivalent
     - 43 s
     - by hand
   * - register missing from the netlist in the pair list
     - 1
     - at once
     - ``equiv11_fails``, case missing
   * - two pairs swapped, no hints
     - 2, undecided
     - 9 min 53 s
     - ``equiv11_fails``, case swapped
   * - patch gate ``eco_124`` changed from OR3 to AND3, pairs, no hints
     - 2, undecided
     - 10 min 13 s
     - ``equiv11_fails``, case gate

A run with the synthesis stages of release 1.0 as hints was stopped after five minutes, undecided. Every
run but the first two was made once by hand with the options of the target before the cases were written.
``make equiv11`` printed::

    equiv: 3 registers of the copy renamed after the RTL registers they hold (eco/1.1/eco_registers.txt)

and passed, and the target fails on every exit but 0. The changed gate and the swapped pairs ended
undecided rather than with a difference, so the check shows that they do not pass, not where they differ.

Sign-off configuration
----------------------

``signoff/embrasure_rf.toml`` keeps the name, the locked limits and the frozen table of release 1.1 and now
reads ``eco/1.1/design.json``, whose RTL, testbench, interface and model are those of the copy, the copy's
constraints, and the netlist, DEF, GDS and views of the ECO build. ``signoff validate`` accepted it and
``signoff lock`` passed. On the build of the working tree, with the configuration of commit 0094298::

    signoff run signoff/embrasure_rf.toml --only lock,design,rebuilt --out build/so_check
    PASS  lock         3 of 3 items passed, 0 s
    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  design       14 of 14 items passed, 46 s

    signoff run signoff/embrasure_rf.toml --only frozen --out build/so_frozen
    PASS  frozen       10 of 10 items passed, 177 s

    signoff run signoff/embrasure_rf.toml --only equiv --out build/so_equiv
    PASS  equiv        6 of 6 items passed, 72 s

The frozen figures were ``cells_added=151 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=304``, those of the release run.

Scripts on the ECO build
------------------------

``make signoff-11-scripts THREADS=8``, the scripts that ``make signoff-11`` runs beside the sign-off
command, ran in the clone on commit a62cccc and took 30 minutes 27 seconds, while a whole sign-off run of
another build shared the machine. All passed::

    PASS: 0 shapes on or within spacing of a reserved M7 track
    PASS: clock limits met
    PASS: 0 rules failed
    hold cells: 4652 of 65340 placed cells in build/eco11/build/pnr/final.v
    PASS: abstract of embrasure_rf
    PASS: the models agree with the netlist at every port
    SCAN SHIFT PASS
    equiv11 fails the bad case missing (exit 1) as expected
    equiv11 fails the bad case swapped (exit 2) as expected
    equiv11 fails the bad case gate (exit 2) as expected
    check_views failed the damaged build on every listed file
    eco_patch finds the small case's change and fails the bad case as expected
    PASS: build/eco11/build/eco_repair/metal/reports/4_eco_changes.rpt shows 5 spares taken, 15 nets rerouted, no miss left and no violation
    eco_repair: the record check and the metal-only stage failed their bad cases as expected
    scripts: 12 passed, 0 failed

The first was ``eco11_check``, with the comparison above, and ``equiv11`` passed in the clone as in the
working tree. The layout checks, hold cells, models and abstract read the copy's setup. The ECO repair cases
ran the stage of ``eco/1.1`` in the copy on the rebuilt release 1.0 database, with the figures of
runs/2026-12-20-eco-repair.rst. In the working tree the attempt on the spare gates was repeated in 55
seconds, with 223 gates on spare cells and setup at SS -762.0 ps, as recorded::

    make eco11_patch ECO11_CELLS=spares ECO11_PERIOD=300 ECO11_PATCH=build/patch_spares \
      ECO11_PNR=build/pnr_spares THREADS=8

``make ci THREADS=8`` passed in the working tree on commit a62cccc in 10 minutes (``ci: 13 passed, 0
failed``). Its function checks read release 1.1's configuration on the copy's sources, laid out by
``eco11_sources`` without a build::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 37 s
    PASS  bench        15 of 15 items passed, 85 s
    PASS  coverage     3 of 3 items passed, 87 s
    PASS  mutants      2 of 2 items passed, 256 s

Not run or not checked
----------------------

- No whole sign-off run was made on the ECO build, and ``make signoff`` was not run. Its second half,
  ``signoff-grade``, stops until ``SIGNOFF_CONFIG`` names a configuration of the working design.
- ``check_route_over`` and ``xcheck`` were not pointed at the ECO build. The abstract of release 1.1 equals
  the committed one, on which the release runs ran ``check_route_over``.
- The equivalence cases end undecided, not with a difference, and the check does not say which point fails.
