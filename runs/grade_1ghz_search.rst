Closing the 1 GHz grade
=======================

These runs took release 1.2's function (the release 1.1 RTL with the release 1.2 patch) from synthesis to a routed
layout at clk_core 1.0 ns, in the outline, pins and pin order of release 1.2. Each was judged at placement and global
route in the flow's own timing, and the routed ones by the sign-off's slack and frozen checks (``signoff run
signoff/nisqually_ptd_1ghz.toml --only slack,clocks,frozen -D grade=FOLDER``) and the own clock report. Slack is in ps
at SS (setup) and FF (hold); "flow" is the flow's timing with the constraints written at the clock tree, whose port
references differ from the sign-off's by up to about 35 ps.

Synthesis reads the grade's constraints at 1.0 ns with the same script as release 1.2. It gave 7,360 um2 of standard
cells against 7,329 um2 at 800 MHz, so the fixed outline starts at 52.0% utilization, and 45,638 cells. Synthesis
missed its own estimate by 4 ps, on a crossing that the constraints bound separately. Every run below starts from that
netlist.

=========================== ======= ======= ======= ======= ======= ======= ======= ======= =======
Figure                      first   bus     second  third   fourth  fifth   sixth   seventh eighth
=========================== ======= ======= ======= ======= ======= ======= ======= ======= =======
Placement setup (flow)      +56.0   +57.2   +39.4   +39.4   +53.1   +53.1   +53.1   +53.1   +53.1
Clock tree setup (flow)     +1.9    +4.6    +2.5    +1.7    +6.2    +3.1    +5.9    +1.5    +1.5
Global route setup (flow)   -8.3    -60.1   +6.9    +4.4    -17.7   -12.1   -18.0   -89.6   +17.0
Routed setup (flow)         -4.1    no      +5.2    +8.7    +8.4    +11.2   +6.6    no      +20.3
Hold at FF after the ECO    +5.0    no      +5.1    +5.1    +5.0    +5.1    +5.2    no      +4.9
Sign-off setup, func SS     +29.2   no      +40.4   no      no      no      no      no      +29.6
Sign-off hold, FF           +4.4    no      +4.7    no      no      no      no      no      +4.6
Frozen pins and order       fail    no      pass    no      no      no      no      no      pass
Clock-path slew, own (SS)   56.9    no      47.8    43.9    46.1    45.9    45.3    no      41.4
SLVT share                  8.2%    no      5.4%    5.1%    6.8%    6.2%    7.5%    no      5.1%
=========================== ======= ======= ======= ======= ======= ======= ======= ======= =======

Each run is named ``grade_`` and the column's word (grade_first and so on); "no" means the run did not get that far or the
check was not run on it. Run grade_eighth's global-route figure is after its repair on the global routes (-89.6 ps
before it), and its sign-off figures are those of runs record_2_0 and release_2_0 on the same layout.

grade_first
    No grade step but the fixed die. The sign-off gave +29.2 ps of setup at SS (``u_formatter.return_head[0]`` to
    ``u_formatter.out_data0[111]``, the packer's return path) and +4.4 ps of hold at FF, so the flow's repair with SLVT
    by slack and sizing (levers 2 and 3) closed 1 GHz without more. It failed the frozen check: the pin placer put 422
    pins in other places and 369 in another order, since it places for this netlist. Its own clock report found a
    lane 1 parse gate (an ICGx4) driving five leaf buffers at 56.9 ps. Decision: set every pin from a table written
    from release 1.2's final DEF (``grade_1ghz/pins_release_1_2.csv``, ``make grade-pins-check``), and hold the bus
    stages to the corridor's ends (lever 1), as the plan has it.

grade_bus
    Stage 1 of the capture-write bus held to the north 16 um of the corridor and stage 2 to the south 16 um, by two
    inclusive regions on the 264 registers of each stage (still with the pin placer's pins). Global placement kept
    every stage register inside its region. At global route the flow read -60.1 ps, on the packer's completion into the
    output data registers (launch clock 364 ps, capture 273 ps), and the route stage stopped at its floor of 5% of the
    period. The pins were wrong anyway, so the next run took both changes.

grade_second
    Pins from the table and the bus regions. The frozen check passed all four items, and the sign-off gave +40.4 ps at
    SS (``u_lane1.p_end_type[1]`` to ``u_lane1.e_first_bits[8]``, the lanes' parse, as the plan expected), +35.5 ps in
    capture (rec_ready into ``u_formatter.out_valid[1]``) and +4.7 ps of hold at FF. The own clock report failed on
    lane 0's parse gate at 47.8 ps: the tree stage's slew passes size only buffers. Decision: a grade step after those
    passes that raises such gates a size at a time (ICGx5, ICGx6p67DC, ICGx8DC).

grade_third
    The gate step raised four gates to ICGx5 and lane 0's parse gate to ICGx6p67DC. The own clock report passed every
    mode: insertion at most 323.8 ps (capture), skew 43.3 ps, clock-path slew 43.9 ps at SS. The grade's source
    sign-off then found the reset fault below, which changed the RTL, so this layout was not kept.

grade_fourth
    The grade's RTL patch (the elastic buffer's acknowledge held two clk_core cycles longer). The own clock report
    failed on the clock pin of return stack 1's third macro at 46.1 ps: its feed buffer, already a BUFx24, drives 50 um
    of routed wire round the macro, where the estimate had 35 ps. Decision: feed buffers over 25 um from their pin are
    raised a size.

grade_fifth
    The feed step raised three feeds and left the long one, already the largest buffer, at 45.9 ps. Its halfway point
    fell inside the next macro of the row, and legalization had moved it to the corridor, 50 um from the pin. Decision:
    legalize the feeds first and give a feed still over 40 um from its pin a BUFx16f repeater 10 um from the pin.

grade_sixth
    The repeater took that pin under the limit, and a buffer into the packer's slot gates came to 45.3 ps routed, 5 ps
    over its estimate. Decision: raise every clock driver, gate or buffer, with a pin over 37 ps on the estimate,
    rather than over 40 ps.

grade_seventh
    The step raised 26 clock drivers in two passes. The tree's timing moved by a few ps, and on the global routes the
    packer's completion into ``u_formatter.out_data0[21]`` read -89.6 ps (28 cells, 927 ps of data path, two weak
    load buffers of 74 and 98 ps on a long net), so the route stage stopped at its floor. The placement had it met,
    and grade_bus had shown the same path at -60.1 ps. Decision: repair setup once more on the global routes' wires,
    before their hold repair (lever 3 where the wires are first known).

grade_eighth
    The repair on the global routes took the worst path from -89.6 to +17.0 ps with 9,144 resized cells, 144 new
    buffers and 50 removed, and detailed routing ended at +20.3 ps (flow). The own clock report passed every mode:
    insertion at most 322.4 ps (capture clk_core), skew at most 40.8 ps, clock-path slew 41.4 ps at SS and 35.8 ps at
    FF. The sign-off passed every check (run record_2_0). This is the release layout.

Levers 2 to 4 of the plan
-------------------------

The flow's repair swaps cells to SLVT by slack and sizes them, which is levers 2 and 3, against the 32% share; every
run stayed between 5% and 9%. No run called for RTL retiming (lever 4): the worst paths at sign-off kept 29 to 40 ps
at SS, in the lanes' parse and the packer's return path, so the grade's RTL patch holds only the reset fix. Useful skew
was not used.

The reset fault
---------------

The grade's source sign-off passed with the release 1.2 bench seeds, and a sweep of the reset test over seeds 1 to 40 at
1.0 ns failed seeds 3, 6, 28, 34, 36 and 38 (``BENCH FAIL reset kind 1 offset 1.55: port word 3470 taken at clk_rx edge 5
after the release``). After a reset of clk_core alone, the read side dropped its acknowledge two clk_core cycles after
its request, 5 ns after the release at 1 GHz against 6.25 ns at 800 MHz, and in some phases the ingest took words again
at the fifth clk_rx edge, one before the 6 to 15 that the Interface specification (Resets) gives. The grade's patch
holds the acknowledge four cycles, and seeds 1 to 60 then pass. It is called for by a bench report rather than a path
report. Reset seed 3 is now one of the grade's 12 bench runs, and ``make grade-bench-release-1-2`` shows release 1.2's
RTL failing it at 1 GHz.
