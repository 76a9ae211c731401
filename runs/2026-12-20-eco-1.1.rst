Change of release 1.1 on the release 1.0 layout
===============================================

Release 1.1 bounds the wait of lower-priority reports on the error port (finding N7, RTL commit 964e27e).
The change is made on the release 1.0 layout, with every cell of that layout in place. This record covers
the layout side: the start, the patch, the attempt on the spare gates and the result on new cells. The
figures come from the record run of release 1.1 on a clean clone of commit 95e20dd (Sign-off, below), whose
final DEF has the same SHA-256 as that of an earlier ``make layout`` of the same sources, and from the runs
named below.

Start
-----

``make start`` exports commit fa099b2 with ``git archive`` into ``build/start``, builds its layout and views
there with its own makefile, and compares them with ``releases/1.0/manifest.sha256``. The build took about
two minutes on eight threads::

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

The GDS writer stamps the time into the file, so the released GDS and a rebuilt one differ in 846 bytes,
all of them dates. With the dates zeroed their digests are equal.

Patch
-----

``scripts/eco_patch`` simulates the start's netlist and the changed RTL's synthesized netlist on 4,096
random register states, inputs and macro outputs, with ``scan_en`` at 0. Registers are paired by name, and
``flow/embrasure_rf/eco_registers.txt`` pairs the three that the RTL renamed. The two upper bits of the
allocation flag's code held the constants 1 and 0 in release 1.0, so they take the two new lost bits, and
no register is added::

    registers: 11288 in the new netlist, 11288 routed, 33 changed, 0 routed registers unused
    patch: 118 cells of the new netlist, 71 routed nets read, 30 routed nets whose loads move

The script first searches the start's netlist for nets whose loads, moved to a net of the new netlist or of
the start, give the registers behind them their new next state, and takes the point that mends the most
registers for the fewest new cells. The 30 points are the inputs of the 33 registers or lie one gate before
them. The old priority logic is mixed into the flags' update logic by synthesis, so no point further up
mended several registers at once. The outputs differ only in ``scan_out``, since the synthesized netlist has
no chains. Synthesis then maps the 118 cells afresh (``tools/eco_map.tcl``) at a period of 400 ps.

On the spare gates
------------------

Mapped onto the kinds of the spare gates at 300 ps, the patch took 223 of the 504 gates::

    patch: 223 gates on spare cells
    before: setup SS +83.5 ps, hold FF +7.7 ps, hold SS +28.3 ps
    after: setup SS -762.0 ps, hold FF +7.7 ps, hold SS +28.3 ps
    router violations 0, antenna violations 0

Each group of the 33 um grid holds two gates of each complex kind, so a patch of this size takes gates from
most of the die. The worst path ran 13 spare gates deep from ``u_issue.config_flag`` to ``u_issue.err_warp[0]``,
through groups up to 100 um apart, and each gate with its wire took 80 to 240 ps. A first mapping for area
went 35 gates deep and missed by 2,737 ps. The change therefore can't be made in metal at 850 MHz with these
spares, and the release puts the patch on new cells. ``make patch PATCH_CELLS=spares PATCH_PERIOD=300``
with its own ``PATCH_DIR`` and ``PNR_DIR`` repeats this run.

On new cells
------------

With ``PATCH_CELLS=new`` (the default) the patch stage creates the 151 mapped cells near the middle of what
each connects to, removes the fill, legalizes the new cells with every other cell locked, and puts back each
fill cell that no new cell covers, under its own name. The rest of the gaps get new fill. Only the nets whose
pins changed are routed again::

    patch: build/patch/mapped.v, 151 gates on new cells
    before: setup SS +83.5 ps, hold FF +7.7 ps, hold SS +28.3 ps
    after: setup SS +83.6 ps, hold FF +7.7 ps, hold SS +28.3 ps
    router violations 0, antenna violations 0
    nets rerouted 252
    fill cells removed 541

The new cells lie within 11 x 31 um, between x = 158 and 169 um and y = 79 and 110 um. The ECO stage then ran
in metal-only mode on the patched database and found nothing to fix::

    eco: nothing to fix, setup SS +83.6 ps, hold SS +20.8 ps, hold FF +7.7 ps

Hold at SS reads 20.8 ps there, against 28.3 ps in the patch stage, because the ECO stage reads the
constraints again after extraction.

Sign-off
--------

The first run of the frozen check named the layers that the change may touch, M1 to M7, and failed on
them, since the check's ``layers`` lists the layers that must stay unchanged. The configuration now keeps
V7, M8, V8 and M9. In the record run of release 1.1, on a clean clone of commit 95e20dd with an empty build
folder (``make signoff SIGNOFF_ARGS=--record``), the checks of the change passed with the rest::

    PASS  rebuilt      5 of 5 items passed, 4 s
    PASS  equiv        6 of 6 items passed, 258 s
    PASS  frozen       10 of 10 items passed, 437 s
    PASS  gatesim      24 of 24 items passed, 460 s
    PASS  rtl          6 of 6 items passed, 510 s
    SIGNOFF PASS embrasure_rf: 30 passed; not applicable: antenna, levels, faults, record

The frozen figures were ``cells_added=151 cells_removed=0 cells_resized=0 cells_moved=0
nets_rerouted=304``. The check counts 304 nets against the patch stage's 252, since it also counts the nets
whose wires the router moved beside the touched ones.

All-layer flow
--------------

The all-layer flow stays buildable on the changed RTL for the next release with new base layers.
``make layout LAYOUT_FLOW=full PNR_DIR=build/pnr_full`` on commit ae456c8 reached GDS in three minutes on
eight threads, with its layout checks passing::

    eco: nothing to fix, setup SS +89.6 ps, hold SS +27.3 ps, hold FF +8.5 ps
    PASS SLVT share: 184 of 65399 cells (0.3%, at most 25%)
    PASS: 0 rules failed

That layout was not signed off. CI builds the same flow through placement.

Not run or not checked
----------------------

- The project's own equivalence run (``make equiv``) on the patched netlist ended undecided: the three
  registers that hold renamed RTL registers found no partner by name. Sign-off's equiv and rtl checks
  paired them and passed.
- The patch search pairs nets by simulation. A false pair would be caught by the equivalence checks, not
  by the script.
- No mapping between 300 and 400 ps, and no spare assignment other than the nearest free gate, was tried on
  the spares.
