.. ===========================================================================
.. runs.rst
.. Layout runs that decided something
.. ===========================================================================

====================
Layout runs
====================

1 Runs
======

Each run below was made at ``DIGITS_PER_PASS`` = 16 and decided a change to
the flow. Setup and hold are the worst slack in ps over both corners of the
functional mode, from the flow's own parasitics at the stage reached, unless
the note says otherwise. Overflow is that of the first global route. Area is
the cell area with the SRAMs and taps, in um2. The records of each run are in
``cts_tree.rst`` and ``layout_first.rst``, those of runs 13 to 15, which
are functional ECOs on the routed release 1.1 database with their slack from
the ECO's own timer, in ``eco_regport.rst``, and that of run 16, the ECO on
release 1.2 with the coupling stage's timer, in ``eco_short_reset.rst``.
Runs 17 to 21 lay release 1.4 out from synthesis, and are recorded in
``release14.rst``; their slack is that of the recovery stage or, for run
21, of the coupling stage, after the last stage on the routed database.
Runs 22 to 27 lay release 1.5 out from synthesis, and are recorded in
``release15.rst``, with slack of the stage reached in the same way. Runs 28
to 31 lay release 1.6 out, recorded in ``release16.rst``; run 28 was not
timed, and runs 29 to 31 give the slack after recovery. Release 1.7 has no
layout run of its own: its sources build layout run 31 again
(``release17.rst``).

====  ===========  =======  =====  =======  ========  =====  =======  ===========================
Run   Stage        Setup    TNS    Hold     Overflow  DRC    Area     Note
====  ===========  =======  =====  =======  ========  =====  =======  ===========================
1     clock tree   +0.2     0      +10.1    n/a       n/a    n/a      trees net by net, 8,311
                                                                      hold buffers
2     clock tree   n/a      n/a    n/a      n/a       n/a    n/a      one call, SRAM 204 ps late
3     clock tree   n/a      n/a    n/a      n/a       n/a    n/a      gates two levels up, port
                                                                      register 41 ps off
4     route        +9.8     0      n/a      3         5      n/a      M4 spacing at SRAM pairs
5     final        +7.3     0      +7.7     1         0      n/a      pair gap, clocks routed
6     final        +24.9    0      +8.4     0         0      10,201   sign-off: func met, shift
                                                                      hold -67.3, SRAM clocks
                                                                      gated (equivalence)
7     final        +20.5    0      +11.0    0         0      10,243   same-source moves, scan
                                                                      buffers kept, ECO
8     final        +20.5    0      +11.0    0         0      10,243   scan tie net renamed; whole
                                                                      sign-off runs 2 and 3
9     final        +18.1    0      +11.5    0         0      n/a      M7 to M9 straps at 10.8 um;
                                                                      IR drop 1.27 %
10    final        +19.3    0      +11.1    0         0      10,299   design-rule margins and ECO
                                                                      round, register-port change;
                                                                      whole run 5 SIGNOFF PASS
11    final        +21.8    0      +10.6    0         0      10,271   clock tree E: SLVT root, SRAM
                                                                      spines, 4 x BUFx24 trunk;
                                                                      whole run 6 stopped after 17
                                                                      checks passed
12    final        +15.3    0      +11.3    0         0      10,234   clock tree F: trunks within
                                                                      their tables; whole run 7
                                                                      SIGNOFF PASS
13    ECO final    +15.4    0      +11.3    n/a       0      n/a      register-port patch on release
                                                                      1.1, 604 cells; a whole run
                                                                      stopped: 37 ports unbuffered
14    ECO final    +8.1     0      +11.3    n/a       0      n/a      port buffers, 639 cells; whole
                                                                      run 8 SIGNOFF OPEN (goal
                                                                      nets_rerouted)
15    ECO final    +15.0    0      +11.3    n/a       0      n/a      flush tag, 663 cells; whole
                                                                      run 9 SIGNOFF PASS
16    ECO final    +10.7    0      +11.3    n/a       0      n/a      short-reset patch on release
                                                                      1.2, 127 cells, and coupling
                                                                      stage, 6 buffers; whole run
                                                                      10
17    recovery     +19.4    0      +11.9    n/a       n/a    n/a      release 1.4 trial A: leakage
                                                                      price only, SLVT 26.5 %
18    final        +17.1    0      +12.8    n/a       0      n/a      trial B: clock gates, chains
                                                                      after the trees, recovery;
                                                                      clock window missed
19    final        +16.5    0      +12.1    0         0      n/a      trial C: trunks shortened;
                                                                      outline shrunk with the
                                                                      netlist
20    route        n/a      n/a    n/a      n/a       n/a    n/a      trial D: outline held;
                                                                      ``reg_clk`` 305 ps at the
                                                                      tree, stopped
21    final        +19.1    0      +13.3    4 edges   0      n/a      release 1.4: ``reg_clk``
                                                                      trunk stages added as
                                                                      needed; whole run 11
22    ECO          -27.2    n/a    +10.5    n/a       n/a    n/a      release 1.5 trial A: input
                                                                      delays on the resets; early
                                                                      run failed, ``rst_n`` clear
                                                                      path 405 ps; stopped
23    ECO          +20.8    0      +12.6    n/a       n/a    n/a      trial B: ``rst_n`` on the
                                                                      west edge, bound 751 ps;
                                                                      stopped for the review
24    recovery     +18.9    0      +13.1    n/a       n/a    n/a      trial C: bound 774 ps;
                                                                      recovery floor 19.0 ps missed
25    final        +19.0    0      +13.1    n/a       0      n/a      take-back of swaps; clock
                                                                      check failed, ``reg_clk`` up
                                                                      to 380.4 ps
26    final        +17.6    0      +12.9    n/a       0      n/a      trial D: reset check failed,
                                                                      ``rst_n`` to ``issue_ready``
                                                                      356.7 ps through the clear
                                                                      against 348 ps; recovery
                                                                      had slowed its cells
27    final        +17.6    0      +12.9    1 edge    0      n/a      release 1.5: recovery keeps
                                                                      the reset-path cells; whole
                                                                      runs 12 and 13
28    final        n/a      n/a    n/a      n/a       n/a    n/a      release 1.6 trial A: core
                                                                      reset flag synchronized,
                                                                      ``rst_n`` south; test gate
                                                                      path to ``reg_rdata``
29    final        +15.1    0      +11.2    n/a       n/a    n/a      trial B: ``reg_clk`` 290 ps,
                                                                      clock check failed
30    final        +18.8    0      +12.9    4 edges   0      n/a      trial C: RVT first trunk
                                                                      stage; whole run 14, slew
                                                                      over the limit on 10 pins
31    final        +18.8    0      +12.9    4 edges   0      n/a      release 1.6: slew guard in
                                                                      recovery; whole run 15
====  ===========  =======  =====  =======  ========  =====  =======  ===========================

Run 21's four edges, run 27's one edge and the four edges of runs 30 and 31
exceeded the global router's adjusted capacity, all with free tracks, and
detailed routing ended clean. Runs 2 and 3 stopped
after the tree, without repair. Runs 8 and 9 are
recorded in ``signoff_first.rst``, run 10 in ``signoff_final.rst``, and runs
11 and 12 in ``clock_slew.rst``. Setup and hold of runs 11 and 12 are those of
the ECO stage on extracted parasitics, before its rounds. Run 4 gave its setup
slack after global route, since it went no further.

2 Sign-off timing
=================

Runs 6 and 7 were also timed by the sign-off command (``--only``). The table
below gives its worst slack in ps for each mode and corner. In shift mode the
setup slack is over 5 ns at every corner.

======  ======  ===========  ===========  ===========  ===========
Mode    Corner  Setup, 6     Hold, 6      Setup, 7     Hold, 7
======  ======  ===========  ===========  ===========  ===========
func    SS      +32.0        +27.5        +26.1        +28.4
func    TT      +213.7       +17.7        +200.1       +18.8
func    FF      +249.0       +9.2         +239.8       +11.0
shift   SS      +5358.3      -67.3        +5319.3      +28.4
shift   TT      +5563.2      -49.7        +5537.0      +18.8
shift   FF      +5677.9      -40.9        +5657.6      +11.0
======  ======  ===========  ===========  ===========  ===========

In run 6 ten endpoints missed hold in shift mode, the worst from
``scan_in[10]`` to the SI pin of its chain's first flop. The electrical check
of run 6 failed on ten scan inputs without a buffer, and that of run 7 passed.
