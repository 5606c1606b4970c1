Design review
=============

The plan was read against the requirements by reviewers who had no part in
it, in passes on ordinary operation, on limits and mode changes, and on the
budgets. A second review of the plan added cases 1 to 4 of the table below
as P1 to P4. Each row gives the failing case, its severity, the fix and the
test or run that covers it. The outcome of each covering run is in the
section Results below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The SPI reset was released by a synchronizer on ``spi_sck``, so the first read after ``rst_n`` (command 0x81) was framed from bit 2 as a write to register 0x04.
     - high
     - The SPI shifter and bit counter are reset asynchronously while ``rst_n`` is low or ``spi_csn`` is high. A transaction that overlaps ``rst_n`` low is ignored whole.
     - Bench run ``resets``: ``rst_n`` released at its minimum length, then a write and a read at once at 10 MHz and at a slow ``spi_sck``; ``rst_n`` released at every bit position of a read.
   * - R2
     - In ``bist`` mode the clock gates followed their functional enables, so the capture registers stopped after the clear and every good die failed.
     - high
     - Every gate in front of a macro, capture register or collar, and the controller's own, is held open in ``bist`` mode. ``B_BIST_CLK`` shares the ``B_CLK`` net.
     - Bench run ``bist`` on RTL and both netlists with no TDM traffic. The miscompare path is tested in the periphery unit bench with a corrupted memory model.
   * - R3
     - A soft reset cleared only the ``clk`` half of each toggle crossing, so a command fired twice and a speaker word was hidden.
     - high
     - Both halves of every crossing are reset by ``rst_n`` alone. Transfers during a reset or the memory clear are dropped and flagged.
     - Bench run ``resets``: soft reset after odd and even counts of SPI transactions and frames, then a write right after the clear.
   * - R4
     - The rotated two-port macro's Metal4 supply pins ran parallel to the Metal5 stripes and got no via. The top metal directions were swapped.
     - high
     - The rotated macro's grid joins its Metal4 pins to TopMetal1 stripes. TopMetal1 is vertical and TopMetal2 horizontal.
     - ``check_power_grid`` on every supply after the grid stage, a via count on each supply pin of that macro, and the sign-off grid, ir and lvs checks.
   * - R5
     - Energies cleared to zero asked the reciprocal for 1/0 in the first frame, and the coefficients blew up.
     - medium
     - The clear writes energy 1 (the smallest positive value) and conversion factor 1.0. Updates keep energies at 1 or above, and the reciprocal is defined for every input.
     - Model test (zeros then a step) and bench run ``numerics``, with no unknown value after reset.
   * - R6
     - The plan's own rule picked ``N_LANES`` = 5, for which no floorplan existed.
     - medium
     - The floorplan scripts compute the grid for 3, 4 and 5 lanes.
     - Synthesis counts at 3, 4 and 5 lanes recorded in the runs table, and the floorplan check at the chosen value.
   * - R7
     - The lane array did not fit its region with 20 um halos, and this kit's SRAMs failed global route with 20 um halos.
     - medium
     - 40 um halos, 10 um on pin edges, a core from the 52% rule, and lane bands that start at 60% or less.
     - The floorplan check (band utilization) and global route of the placed design.
   * - R8
     - SRAM input hold fails at both corners, by up to 0.74 ns at the slow corner.
     - medium
     - Bit masks tied high, BIST data driven from one net, and hold closed by delay cells at the pins.
     - A min-delay report to every SRAM input after the clock tree, at both corners, in ``func`` and ``bist``.
   * - R9
     - A large SRAM clock advance added to the register spread broke the 0.6 ns skew limit.
     - medium
     - The advance is at most 0.2 ns, and skew is budgeted as that plus the spread.
     - The project's insertion and skew script at both corners, after the tree and after routing.
   * - R10
     - The test clock muxes, fed from a leaf or from the pad, broke insertion delay or hold in ``capture`` and ``shift``.
     - medium
     - The muxes take ``clk`` from a tree point with matching delay, and chains get lockup latches between clock branches.
     - The insertion and skew script in ``shift``, and sign-off timing in ``capture`` and ``shift``.
   * - R11
     - ``tdm_dout`` launched on the falling edge left 4 ns after the 240 ns board budget.
     - medium
     - Every TDM input is sampled and ``tdm_dout`` launched on the rising edge of ``tdm_bclk``.
     - Sign-off port timing of ``tdm_dout`` in ``func`` at the slow corner.
   * - P1
     - Pad order computed from the floorplan gives a different lead order at 5 lanes than at 4, so the chip would not fit the inherited board.
     - high
     - The lead table of the interface document (Pins) is a fixed input of the pad ring for every lane count.
     - The floorplan check compares every placed pad with the lead table.
   * - P2
     - Saturating each reflection coefficient below 1 gives wrong least-squares errors, since only the product of a stage's two coefficients is bounded. After a clear, the input 1, 2, 4 needs a forward coefficient of 2.
     - high
     - Coefficients are Q5.27 and saturate only at the limits of that format. The stage multiplier is 32 by 24 bits.
     - Model test against a floating-point least-squares lattice with rising amplitude.
   * - P3
     - Words crossed without their slot number, so a soft reset after slot 2 left the references shifted by three slots in every later update.
     - high
     - Each word crosses with its slot number. After any core reset the core discards words until slot 0 and starts an update only when slots 0 to 5 of one frame are accepted.
     - Bench run ``resets``: soft reset just after the slot 2 word, then speaker words checked against the model.
   * - P4
     - Six state words without the conversion factor cannot give least-squares energies: after the input 1, 2 the first stage's backward energy was 0.04 instead of 0.2.
     - high
     - The a-priori lattice with error feedback, with the delayed conversion factor and the delayed quotient as state words (seven words, 504 of 512). The cycle budget is recomputed in the specification.
     - Model test of the energies against a floating-point least-squares lattice, and bench runs ``workload`` and ``numerics``.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - outcome
     - run
   * - R1
     - Passed. The ``resets`` runs release ``rst_n`` at 2 us and at every bit of a read, then write and read at once; the SPI unit bench adds 10 MHz and 500 kHz clocks and ``rst_n`` pulsed at every bit.
     - chip bench, both ``resets`` seeds; periph unit bench
   * - R2
     - Passed on RTL: ``bist_done`` after 5,129 cycles with ``bist_fail`` low and no TDM traffic. A corrupted memory model reaches ``bist_fail`` in the unit bench. The ``bist`` run also passes on the synthesized and the routed netlist, from three random starts and from all ones.
     - chip bench ``bist``; periph unit bench; sign-off gatesim (run record First whole sign-off)
   * - R3
     - Passed: soft resets after odd and even counts of transactions and frames, one reset, one write, new speaker words in the next frame.
     - chip bench ``resets``
   * - R4
     - Passed. ``check_power_grid`` passes on VDD and VSS. The rotated macro has 440 vias on its VSS straps, 144 on VDD and 256 on VDDARRAY, every strap piece joined. Sign-off grid (11 of 11), lvs (25 of 25) and ir (3.44 mV, 0.287% against 3%) pass on the routed chip.
     - ``make pdn``; sign-off grid, ir, lvs; runs: signoff_second
   * - R5
     - Passed: energies stay at 1 or above, the conversion factor within its range, no coefficient clamp, and no unknown output after reset.
     - model checks; chip bench ``numerics``
   * - R6
     - Counts at 3, 4 and 5 lanes recorded; 3 lanes chosen and floorplanned.
     - runs: size, place
   * - R7
     - Bands at 54.5%, 57.7% and 57.6% after repair; no overflow at global route of the placed and of the clock-tree database.
     - ``make check-floorplan``; runs: place, route
   * - R8
     - Passed. On the routed chip every SRAM input meets hold in every mode at every corner: worst +0.057 ns at the fast corner (lattice macro ``A_DIN[12]``) and +0.227 ns at the slow one in sign-off, and ``make sram-hold`` gives the same over 636 pins. The ECO rounds on the extraction repaired the earlier misses (``A_DIN[19]`` of the lattice macro, then lane 0's history ``A_ADDR[8]``).
     - ``make sram-hold`` in ``make signoff``; sign-off slack; runs: signoff_second, eco_rounds, signoff_fourth
   * - R9
     - Passed. With the clock trunk every SRAM clock pin arrives 0.001 to 0.059 ns after its lane's flops, and skew over every flop and SRAM clock pin is 0.229 ns after the tree and 0.383 ns (slow) and 0.195 ns (fast) on the routed chip with extracted parasitics, against 0.6 ns.
     - ``make clock-report`` after the tree and in ``make signoff``; runs: cts_trunk, signoff_second
   * - R10
     - Passed. Insertion and skew in ``shift`` are 2.953 ns and 0.449 ns at the slow corner on the routed chip, 1.275 ns and 0.200 ns at the fast one. Sign-off timing in ``capture`` and ``shift`` meets setup (+4.830 ns slow) and hold (+0.057 ns fast); the tester inputs, which missed by 1.03 ns in the first whole run, meet hold.
     - ``make clock-report`` in ``make signoff``; sign-off slack; runs: signoff_first, signoff_fourth
   * - R11
     - Passed. On the routed chip ``tdm_dout`` leaves its rising-edge register 1.507 ns after the ``tdm_bclk`` pad edge and reaches the pin at 6.808 ns through the 10 pF pad, against a requirement of 247.98 ns: +241.17 ns of slack in ``func`` at the slow corner.
     - sign-off slack, ``func`` slow; runs: signoff_second
   * - P1
     - Passed: all 64 leads on their sides in the order of the lead table.
     - ``make check-floorplan``
   * - P2
     - Passed: the input 1, 2, 4 gives a forward coefficient of -1.99999847 (magnitude 2 in the sign convention of the specification) with no clamp, matching the floating-point least-squares lattice.
     - model checks
   * - P3
     - Passed: after a soft reset just after the slot 2 word the next update starts at slot 0 and its speaker words match.
     - chip bench ``resets``
   * - P4
     - Passed: after the input 1, 2 the first stage's backward energy is 0.2000008 of the input energy scale, against 0.1999995 from least squares.
     - model checks

Revision 2 review
-----------------

The revision 2 specification, the interface's revision 2 parts and the ECO
plan were read against the requirements before the RTL patch was written,
by a reviewer who had no part in the change. The reviewer worked cycle
cases through the release RTL and the patch logic and queried the release
database for loads on the patch's nets. Each finding below was fixed in the
documents, the sign-off configuration or the ECO scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The ``[frozen]`` exceptions named the new registers with ``$_DFF_PN0_`` suffixes, but synthesis of the counter and flag with their enables gives ``$_DFFE_PN0P_``. A name that matches nothing fails sign-off, and without the entries the five new clock sinks break ``clock_tree``.
     - medium
     - The exceptions are taken from the names that the revision 2 synthesis gives, and the ECO script stops if a new register of that netlist is not one that the patch makes.
     - Sign-off ``frozen`` in the revision 2 run.
   * - E2
     - The plan bounded cells added, moved, removed and resized and nets routed again, but the configuration had no ``[[goal]]``, so a round that added hundreds of hold buffers or resized start cells would still pass.
     - medium
     - Goals on ``cells_added``, ``cells_moved``, ``cells_removed``, ``cells_resized`` and ``nets_rerouted``, each with its reason in the configuration.
     - Sign-off ``goals`` in the revision 2 run.
   * - E3
     - The release's ECO rounds upsize a driver over its capacitance limit with ``swapMaster`` and do not read the do-not-touch mark, so a start driver that takes the patch's loads could be resized and then moved by legalization.
     - low
     - The resized and moved start cells are held at zero by sign-off goals, and the rounds' log gives the count of upsized drivers.
     - Sign-off ``goals`` and ``frozen`` placement; the rounds' log line ``drivers upsized for capacitance``.
   * - E4
     - The plan expected one clock leaf and one reset net to be routed again, but most leaves near ``csr`` carry 7 or 8 loads, so the five registers spread over several leaves, reset nets and scan enable nets, and a routing bound from the plan's figure would fail.
     - low
     - The plan gives up to five nets of each kind, and the bound on nets routed again is set from the run.
     - The ECO log (loads on each chosen net) and ``make clock-report`` on the revision 2 database.
   * - E5
     - The interface said every update that starts with ``DIV`` set goes out as zero, but a clear of ``DIV`` after the frame is accepted and before the words are loaded at E(254) lets the unadapted words out.
     - low
     - The interface gives the pin behaviour by ``mute`` as it reaches the ``tdm_bclk`` domain, and says that a clear before E(250) lets the words out.
     - Bench run ``divergence``: speaker words at the pins checked against the model in every frame.
   * - E6
     - A write of ``CTRL.ADAPT`` while ``DIV`` is set was said to take effect at the first update that starts after the clear, but ``adapt_q`` samples at the edge that accepts the frame, which can come before the start when a memory access is pending.
     - low
     - The row now says the first update whose frame is accepted after ``DIV`` is cleared.
     - Bench run ``divergence``: coefficients read back after the clear.
   * - E7
     - The bits of slot 11 cut off in the frame whose update sets ``DIV`` were not given, so a pin checker could not tell a cut word from a wrong one (0xFFFFF0 goes out near 0xFF8000).
     - low
     - The interface gives the window at ``N_LANES`` = 3: as computed up to the bit sampled at E(360), zero from E(363).
     - Bench run ``divergence``: slot 11 of that frame checked against the window.

.. list-table:: Revision 2 results
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - outcome
     - run
   * - E1
     - Passed. The exceptions name the five registers as synthesis gives them, and ``frozen`` passes with 5 clock tree changes allowed and every exception matching a change.
     - sign-off ``frozen``, revision 2; run record Fifth whole sign-off
   * - E2
     - Passed. Cells added 52 (bound 52), moved, resized and removed 0, nets routed again 127 (bound 140).
     - sign-off ``goals``, revision 2
   * - E3
     - Passed. The extraction of the routed patch showed no miss, so no repair round ran and no start cell was resized.
     - runs/eco_rev2.rst
   * - E4
     - Passed. The five registers took three clock leaves, five reset nets and four scan enable nets, each at 8 loads or fewer. ``clk`` insertion and skew are 2.890 ns and 0.361 ns in ``func`` and 2.954 ns and 0.449 ns in ``shift`` at the slow corner, against 2.890, 0.360, 2.953 and 0.449 ns in release 1.0.
     - ECO log; ``make clock-report`` on the revision 2 database
   * - E5, E6, E7
     - Documents fixed. The ``divergence`` run checks the speaker words at the pins against the bench model in every frame, the frame in which ``DIV`` rises as the model's bits up to some bit of slots 8 to 11 and zero after it (the E(360) to E(363) window itself is not checked), and the coefficients read back after a clear. The clear of E5 between frame accept and E(250), and the pending memory access of E6, are not driven by the bench.
     - bench ``divergence`` on RTL and both netlists

Four-lane derivative review
---------------------------

The derivative's plan was read against the requirements and the released
design before its RTL change, in a pass that worked the outline, pads,
schedule, clock and release builds through at four lanes (D1 to D4). Before
the derivative's first floorplan, a reviewer who had no part in that plan
was given the requirements and the plan alone and reviewed its outline,
floorplan, pads, clock and power (V1). The reviewer found no fault in the
outline (the macros with their halos take 1,165,379 um2, and the cells at
52% of the rest give the 433-row core), the pads (a pitch of 106.03 um for 16
pads of 80 um a side), the clock (about 1,955 um from the pad to the centre
of the lane array, with the RC of that wire near 0.05 ns, so the trunk
buffers set its 1.3 ns) or the power grid.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - I/O fillers at the six NC leads would leave 58 pads, break the top module and the pad script, and move lead 14 about 210 um off its slot.
     - medium
     - The NC leads keep their analog pad cells, and their share of the power figure is given apart from the core's.
     - The pad table check and LVS on the derivative, and the power figure in the integration notes.
   * - D2
     - The release floorplan stops a netlist that needs more than its frozen 1,508.22 um core, its tile height is the full-height formula, and its scripts are hashed into the release stamps, so a derivative built by editing them would change releases 1.0 and 1.1.
     - medium
     - The derivative's lane count, ``ID``, build folder, frozen outline and lane tile rule come from its own patch, applied to a copy of the sources. No file that the releases read is changed.
     - ``make signoff`` rebuilds releases 1.0 and 1.1 beside the derivative, and their sign-off runs pass with the record check.
   * - D3
     - The plan's update figure was wrong, and at four lanes an update that sets ``DIV`` cuts the speaker words at the start of slot 10, not in slot 11.
     - low
     - The specification's Frame schedule gives 7,265 core cycles at four lanes, and the interface gives the schedule and the ``DIV`` outputs at both lane counts.
     - Bench run ``workload`` at four lanes, and the ``divergence`` run checking slots 8 to 11 against the model.
   * - D4
     - The clock budget contradicted itself, and 0.45 ns of register spread with 0.2 ns of SRAM advance exceeds 0.6 ns of skew.
     - low
     - Insertion budgeted at 3.1 ns (trunk 1.3 ns), spread at 0.45 to 0.5 ns, SRAM advance at most 0.1 ns.
     - ``make clock-report`` on the derivative's routed, extracted database in ``func``, ``shift`` and ``capture`` at both corners.
   * - V1
     - A lane holds about 107,900 um2 of cells with its scan and hold allowances, and the four lanes 431,500 um2 of 786,650 um2. Tiles over the full core height give bands of about 355 um, which start at 64 to 66% in columns as wide as the macros, while the west column starts near 38%. The bands are the fuller region, so a shorter tile only raises them further, and a core tall enough for 60% bands breaks the die goal.
     - high
     - Tiles keep the full core height, and each lane column is widened until its band and the control region start at the same utilization. The lane's size comes from one lane mapped alone, since flat synthesis names only the registers.
     - The floorplan report (each band and the control region) and ``make check-floorplan`` on the placed design (bands, control region, lane grid).

.. list-table:: Four-lane derivative results
   :header-rows: 1
   :widths: 5 60 35

   * - id
     - outcome
     - run
   * - D1
     - Passed. The six NC leads keep their analog pad cells, the derivative's pad list equals the release's, all 64 leads stand on their sides in the lead table's order, and LVS passes (23 of 23). The NC pads' 49.4 mW are given apart from the core's 24.3 mW.
     - ``make 4lane-pad-table-check`` in CI; ``make 4lane-check-floorplan``; sign-off lvs and power, run record Four-lane derivative: sign-off
   * - D2
     - Passed. The derivative is built in its own copy, and ``make signoff`` rebuilt releases 1.0 and 1.1 from their unchanged stages: ``SIGNOFF PASS rnc_chip: 30 passed`` and ``SIGNOFF PASS rnc_chip_rev2: 31 passed``, the record check among them.
     - run record Seventh whole sign-off
   * - D3
     - Passed. The ``workload`` run measures 7,272 update cycles at four lanes, and the ``divergence`` run checks slots 8 to 11 against the four-lane vectors, with the cut at the start of slot 10.
     - sign-off bench, derivative
   * - D4
     - Passed. On the routed, extracted database ``clk`` reaches every flop and SRAM clock pin in at most 3.303 ns with 0.527 ns of skew at the slow corner in ``func``, ``shift`` and ``capture`` (1.551 ns and 0.366 ns at the fast corner), and the SRAM clock advance is -0.009 to +0.031 ns against 0.1 ns.
     - ``make 4lane-clock-report`` in ``make signoff``
   * - V1
     - Passed. The floorplan starts every band at 52.5% and the control region at 51.3%. Placed, the bands are at 54.7% to 57.7% and the control region at 54.3%, and global route shows no overflow.
     - run records Four-lane derivative: first synthesis and outline, and placement; ``make 4lane-check-floorplan`` in CI

Release 2.1 review
------------------

Before the first placement with spare cells, the plan's section Derivative
tape-out base (release 2.1) was read against the requirements by a reviewer
who had no part in it. The reviewer worked the spare grid, the spare ties,
clocks and chains, and the metal revision field through the release 2.0
placement, clock tree and ECO log, and through short runs of the synthesis
and placement tools on small netlists. No fault was found in the fanout of
the spare ties (the timer's fanout check, which sign-off uses, leaves
constant pins out), in chain balance, or in equivalence, gate simulation and
power with spares, since a spare flop's output reaches only the next scan
input, which ``scan_en`` low shuts off.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - S1
     - Tie repair before global placement deletes all eight unloaded ties of the revision field and replaces each loaded one by a new tie at its load. Kept from it, the unloaded ties are pulled by nothing and gather at the core centre, about 660 um from the register file.
     - high
     - Both ties of every bit are set do-not-touch ahead of the tie repair, and the spare stage places the 16 ties in two rows at the centre of the register file's registers, each bit's tie-high above its tie-low.
     - The floorplan check with spares (``revision_field``: 16 ties kept, within 50 um of the centre of the register file) with a fault case that moves one tie away, and ``ID`` read as the part's value (0x524E4423 in release 2.3) in the bench on the RTL and both netlists.
   * - S2
     - Of the 19 far sinks of release 2.0, 9 (the collar registers among them) came from small groups that the clock tree script joined to a neighbouring tile's tree, 317 to 654 um from their leaf, and 10 were 321 to 433 um from a leaf of their own tile's tree. Spare flops on the free clock give six tiles groups of 3 to 7 that join a neighbour's tree up to 922 um away.
     - high
     - A small group joins a neighbouring tile only when every one of its pins lies within a cluster diameter (60 um) of that group's pins, and keeps a copy of its gate at its own pins otherwise. After the tree, a register more than 200 um from its leaf moves to an open leaf of its own tree within 200 um, or gets a copy of the nearest leaf buffer beside it.
     - The far-sink count at the tree (0 beyond 300 um, the farthest at 205.6 um) in the run record Release 2.1: clock tree, and the ECO round's guard line ``far clock sinks buffered: 0``.
   * - S3
     - Before the tree a spare flop's nearest branch is the nearest register's clock. Of 70 control-region clusters, 37 would go on the lattice clock, 10 on lane clocks and 3 on the TDM and SPI clocks, while the sequencer and most of the register file run on the free core clock. Using such a spare would move its clock pin and change the tree and the chains.
     - medium
     - Each spare flop takes the clock net that most of its eight nearest registers share, among ``clk`` and the clock gates on it that the test modes hold open. None is on a test clock mux or an inverted clock, so a fix that uses one is clocked as the logic beside it and the tree keeps a sink beside its own leaves.
     - The spare stage's report lists each flop's clock (21 on ``clk``, 20 on the lattice gate, 24 on the lane gates), ``make 4lane-clock-report`` times every register in ``func``, ``shift`` and ``capture``, and the scan shift simulation clocks every spare flop.
   * - S4
     - The release 2.0 placement has 103 of the 332 sequencer registers and 38 of the 128 register-file registers in lane bands, most in lane 3's band, so a finer grid by region misses a third of them. A fine grid over all of lane 3's band takes it from 57.7% to about 59.5%.
     - medium
     - None. The control region keeps the finer grid, and the bands keep theirs so that the fullest band stays within 60%. The sequencer and register-file registers in lane 3's band lie within the band grid's reach, since the distance is measured to every standard cell.
     - The floorplan check with spares measures every standard cell's distance to the nearest cluster (146.4 um at most) and each band with the spares in (58.2% at most).
   * - S5
     - A fix is routed, so 150 um along a route needs a grid pitch of 150 um or less. That takes at least 10 clusters a band and 32 to 71 in the control region, about 1,330 cells (2.8%) and 20,500 um2, while 1% of the cells makes about 40 clusters, which leave cells up to 194 um away.
     - medium
     - The distance is taken in a straight line from each cell to the nearest cluster centre, as the plan states it. Grids of 200 um in the bands and 150 um in the control region, planned at 140 um, give 65 clusters and 1.07% of the cells, while a 150 um route length would need about 2.8%.
     - The floorplan check with spares (``spare_reach``, ``spare_count``, ``spare_regions``) with its fault case, which takes the clusters out of lane 2's band.
   * - S6
     - The stitching takes only scan flops whose scan enable is unconnected, and the chain check passes a scan flop whose scan enable is tied as one left out on purpose. Spare flops whose scan enable is tied like their data and reset stay out of every chain while both checks and the scan shift simulation pass.
     - medium
     - The spare stage runs between global placement and the stitching and leaves the scan pins of its flops unconnected, and the chain check counts a spare flop with tied scan pins as missing and fails on any spare flop that no chain reaches.
     - ``make 4lane-check-chains`` (``spare_chains``) with the spare fault case, in which one spare flop is taken out of its chain with its scan enable tied low, and ``make 4lane-scan-sim`` through chains of 792 or 793 flops (6,339 in all).
   * - S7
     - The tree's drives range from ``sg13g2_buf_2`` to ``sg13g2_buf_16``. In a clock path any spare buffer adds its delay (0.167 ns for a ``buf_16`` at the slow corner) against 0.073 ns of skew margin, and in a data fix a ``buf_16`` loads the net it taps with 16.2 fF.
     - low
     - The cluster holds a ``sg13g2_buf_4`` as its buffer, and no metal-only clock fix is planned.
     - The floorplan check's ``spare_mix`` over every cluster.
   * - S8
     - The low byte of ``ID`` was the function revision in releases 1.0, 1.1 and 2.0 (0x01, 0x02, 0x02), so software that picks the revision 2 registers from it misreads 0x21.
     - low
     - The interface gives the fields of ``ID`` in release 2.1 (bits 7:4 base-layer release, bits 3:0 metal revision, bits 7:0 metal-programmable), and the register set follows from bits 31:8.
     - The bench's ``ID`` read on RTL and gate simulation on both netlists, expecting the part's value (0x524E4423 in release 2.3, 0x524E4424 in release 2.4).

Release 2.2 review
------------------

Before the first routing of release 2.2, the plan's section Metal-only fix
on the tape-out base (release 2.2) was read against the requirements by a
reviewer who had no part in it. The reviewer mapped the patch onto the seven
logic cells of cluster ``spare_42`` (XOR2, NOR2, 2:1 mux, inverter and
AND-OR-invert into the flop's D, NAND2 and inverter into the load of the old
``div_set``), applied it to a copy of the release 2.1 database and timed it.
No fault was found in the following. The flop hangs on a leaf of the free
tree that also clocks ``div`` and ``div_count[1:0]``, with no clock gate on
either path, and arrives within 14 ps of them (2.914 ns against 2.916 to
2.928 ns at the slow corner), so the count is clocked alike in every mode.
Its new reset net is the core reset of ``div_count[1:0]``, bypassed by
``rst_n`` in the test modes, and meets removal by 0.593 ns at the fast
corner. Its scan pins and chain place stay, so the chain check and the scan
shift simulation hold, and capture now takes the next count bit. Hold on the
new paths is at least +0.314 ns at the fast corner in ``func`` and +0.313 ns
in ``capture`` and ``shift`` with the new wires left out, and setup at least
+5.497 ns at the slow corner. The mapped patch on the release 2.1 gates
equals the revision 2.2 RTL for all 512 values of the count, ``DIV``,
``UPD``, the clamp inputs and the ``STATUS`` write, a clear in the cycle of
``UPD`` included. The old ``div_set`` net has one load, whose output also
feeds ``adapt_run``, so the AND at that load serves ``div`` and ``adapt_q``
alike. No changed net carries Metal5 in release 2.1, none exceeds 6 loads,
the longest new connection spans 114 um, and eight revision ties stay
unloaded as in release 2.1.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - M1
     - The divergence case of the vectors has 16 frames, all clamped but the quiet frame 9, and a clearing write of ``STATUS[7]`` before frame 7, which also clears the count. Its longest run is then seven clamped updates, so with the model's limit at eight the regenerated case expects ``DIV`` low in every frame, and the run passes without ``DIV`` rising, the cut at slot 10, ``irq`` or ``mute``. Only the saturation case still raises ``DIV`` (frame 11).
     - medium
     - The revision 2.2 patch of the model lengthens the case so that ``DIV`` rises at the eighth clamped update, is cleared, and rises again at the eighth after the quiet frame, and the bench's own divergence series count eight updates. The case run fails when its expected ``DIV`` never rises.
     - ``make 4lane-m2-cases-check``; bench run ``divergence`` on the RTL and both netlists with two rises of ``DIV``; sign-off mutants with the compare against 7 changed.
   * - M2
     - The database keeps the count's bits as ``u_core.u_csr.div_count\[0\]``. Renamed to the plain ``u_core.u_csr.div_count[2]``, the flop's output is written as bit 2 of a new bus (``wire [2:0] \u_core.u_csr.div_count``), whose bits 0 and 1 are neither driven nor read, and its name differs from the synthesized ``\u_core.u_csr.div_count[2]``, so equivalence cannot match the register by its output net.
     - low
     - The net is renamed ``u_core.u_csr.div_count\[2\]``, which the netlist writer gives as the scalar ``\u_core.u_csr.div_count[2]`` beside bits 0 and 1 (tried on a copy of the release 2.1 database).
     - The ECO stops unless the written final netlist has that scalar net on the flop's Q and no bus of that name; sign-off equiv and structure on release 2.2.
   * - M3
     - The register file's place as the spare stage measures it (the centre of the 128 ``csr`` registers, where the revision ties stand) makes ``spare_21`` in lane 3's band the nearest cluster (74.9 um, ``spare_42`` 98.5 um). ``spare_21`` lies 204 um from ``div_count[0]``, its seven connections to the count's logic span 167 to 220 um (half-perimeter) against 81 to 114 um from ``spare_42``, and its leaf arrives 0.078 ns after the count's at the slow corner.
     - low
     - None. The plan's rule is kept, so the flop is ``spare_21_flop``. The patch stage measures from the centre of the ``csr`` registers, as the spare stage planned the clusters, and the longer nets only add hold margin. The patch stage traces the flop's clock and that of ``div_count[0]`` to the ``clk`` pad through trunk buffers only, with no gate or mux on either path, and records the trace.
     - The ECO log (cluster, clock net, arrival against ``div_count[0]``) and ``make 4lane-m2-clock-report`` in ``func``, ``capture`` and ``shift``.
   * - M4
     - The spare stage marks every spare logic cell and spare tie net do-not-touch. Connecting ``spare_42_xor`` stops with ODB-0370 and ODB-0369, and moving ``spare_42_flop`` RESET_B off ``spare_42_high`` with ODB-0372. Clearing the marks over the block would leave the unused spares open to later repair.
     - low
     - The ECO clears the mark on the used cells and the tie nets they leave only, and sets it again on the used cells after routing. The floorplan check holds the used cells, by its list, to their new nets and the rest to their ties.
     - The ECO log of cleared and restored marks; ``make 4lane-m2-check-floorplan`` (``spare_ties`` with the used-spare list) with a fault case that leaves one used cell unmarked.
   * - M5
     - The configuration bounds cells added, removed, moved and resized, and ``[frozen]`` holds Metal5 and above, but nothing bounds the nets routed again. A detailed route that rips up hundreds of held nets on Metal2 to Metal4 still passes, though the plan holds every net that the patch leaves alone.
     - low
     - A goal on ``nets_rerouted`` from the patch's list, 21 nets whose connections change (7 new), with its reason in the configuration.
     - Sign-off ``goals`` on release 2.2.
   * - M6
     - The configuration reads the resynthesized netlist from the release 2.2 build folder itself, while the synthesis of the revision 2.2 RTL is in its ``synth`` subfolder and no rule copies it. Equivalence and the size checks then cannot read their netlist, and fail.
     - low
     - The release 2.2 synthesis rule writes the netlist where the configuration reads it.
     - Sign-off ``equiv`` and ``size`` on release 2.2 from a clean build.

The covering runs of release 2.2 gave the following (run records Release
2.2: sign-off, and Release 2.2: the metal-only patch and its connection).

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - id
     - outcome
   * - M1
     - The divergence case has 28 frames, and ``DIV`` rises after frames 7 and 25. ``make 4lane-m2-cases-check`` passes and fails on release 2.1's vectors. The bench and gate simulation pass with the divergence run, which fails 307 checks on release 2.1's RTL, and the mutant of the ``DIV`` condition is caught.
   * - M2
     - The flop's output net is the scalar ``\u_core.u_csr.div_count[2]`` in the final netlist, and sign-off's ``equiv`` and ``structure`` pass on release 2.2.
   * - M3
     - ``spare_21_flop`` is used. The patch stage traced its clock and that of ``div_count[0]`` to the ``clk`` pad through trunk buffers only, and ``make clock-report`` passes in every mode.
   * - M4
     - The connect stage lifts and restores the mark on each edited cell and tie net. The spare check passes with the list of used spares and fails its fault cases.
   * - M5
     - ``nets_rerouted`` is bounded at 30 in release 2.4, whose patch changes the connections of 19 nets, with room for the held neighbours that the routing releases.
   * - M6
     - ``make 4lane-m2-synth`` writes ``build/rnc_chip_4lane_m2/1_synth.v``, and sign-off's ``equiv`` and ``size`` pass.

Release 2.4 makes the same fix on the release 2.3 database, and the rows
above apply to it.

CTRL.LSHIFT sample review
-------------------------

After release 1.2's ECO and release 2.2's metal fix had been laid out, the
change that takes ``CTRL.LSHIFT`` at the edge that accepts a frame was read
against the requirements by a reviewer who had no part in it, with the RTL
change, both layouts' procedures and the bench's ``ctrl_edge`` run. The
cases worked were a ``CTRL`` write at each edge from 12 before to 10 after
the accepting edge, a soft reset or ``rst_n`` around that edge, a memory
access pending when the frame is accepted, an overrun and ``EN`` clear,
the reset value of ``lshift_q`` against ``CTRL.LSHIFT``'s 6, and the clock,
reset and scan connections of the new flops in both layouts. The RTL
change showed no fault.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - L1
     - ``ctrl_edge`` writes ``CTRL`` 0x23 and then 0xE1, so ``LSHIFT`` goes from 2 to 14 and bits 0 and 1 never change. RTL that samples bits 3:2 alone at the accepting edge passes the run and every other bench run, while release 2.2 makes bits 0 and 1 on metal connections of their own.
     - medium
     - The run writes 0xD1 (``LSHIFT`` 13), so every bit changes. With it the RTL that samples bits 3:2 alone fails 23 checks.
     - Bench run ``ctrl_edge`` on the RTL and both netlists of releases 1.2 and 2.2.
   * - L2
     - The lattice engine loads ``forget_shift`` at the third edge after the accepting edge (``lat_start`` rises at the second, and the engine takes it at the next). The interface and the specification said two edges, which contradicts the three edges of the split that the same sentence gives.
     - low
     - Both say the third edge.
     - Reading of the documents against a trace of the sequencer and lattice engine around the accepting edge.
   * - L3
     - The README, the release notes and the pending list described release 1.1 and the five-spare release 2.2.
     - low
     - Rewritten from the recording sign-off runs of releases 1.2 and 2.2.
     - The run records Release 1.2: sign-off and Release 2.2: sign-off.

Releases 1.2 and 2.2 were not cut, and the sample stands in the RTL of every
part that the repository builds (releases 1.3, 1.4, 2.3 and 2.4).

.. list-table::
   :header-rows: 1
   :widths: 5 95

   * - id
     - current outcome
   * - L1
     - ``ctrl_edge`` writes 0xD1 and is in the bench list of every part. It passes on the release 1.3 RTL with the other eight runs (``signoff run signoff/rnc_chip.toml --only lock,design,bench``).
   * - L2
     - The interface gives one rule for every part, with both fields sampled at the accepting edge. The specification adds that the lattice engine loads ``forget_shift`` from ``lshift_q`` at the third edge after it.
   * - L3
     - Superseded, since releases 1.2 and 2.2 were not cut.

Layouts of releases 1.3 to 2.4
------------------------------

The new layouts of the two bases met three faults in the ECO and
metal-fix scripts, which their first runs on the earlier databases had not
met. Each stopped a run, and each fix is in the scripts.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - N1
     - The revision 2 patch reads ``rd_req``, ``wr_addr[0]`` and ``wr_valid``, which drive 7 or 8 loads on the release 1.3 database, and takes them to 9, over the Liberty fanout limit of 8. The repair round that follows cannot buffer those nets, since their start loads are do-not-touch, and stops with RSZ-3006.
     - high
     - The ECO script gives such a register a buffer that takes the patch loads and the start loads nearest the register, back to 8 loads (three buffers, 54 cells added).
     - ``make rev2-gds`` and sign-off's ``goals`` and ``electrical`` on release 1.4 (run record Ninth whole sign-off).
   * - N2
     - The metal fix moves the spare flop's reset to the reset net of ``div_count[1:0]``, which has 8 loads on the release 2.3 database, so the compare stage stops on a ninth load.
     - high
     - The flop takes the copy of the same reset through buffers nearest it with a free place (net12965, 6 loads, driven 24 um away).
     - ``make 4lane-m2-patch``, its equivalence at every compare point, and sign-off's ``equiv`` and ``electrical`` on release 2.4.
   * - N3
     - The derivative's ECO round upsized only drivers of drive 1 over their capacitance limit; on release 2.3 a drive 2 buffer stayed at 606 fF against 600 fF in every round.
     - medium
     - The round takes the next drive of any such driver (1 to 2, 2 to 4, 4 to 8).
     - The ECO round's report (clean after round 1) and sign-off's ``electrical`` on release 2.3.

Core ring on TopMetal2
----------------------

The kit's TopMetal2 rule for wide lines is checked by the kit's deck only
among its recommended rules, which sign-off's run of the deck leaves out.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 30

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
   * - T1
     - The VDD and VSS core rings, 10 um wide, stand 2.0 um apart along each core edge, where the layout rules ask 5.0 um beside a TopMetal2 line wider than 5.0 um over a run of more than 50 um (TM2.bR). On TopMetal2 (the bottom and top edges) that is two places on each part, over a run of 1,537.64 um on ``rnc_chip`` and 1,665.80 um on ``rnc_chip_4lane``. The kit's form of the rule flags a wide line beside a narrow one but not two wide lines facing each other.
     - high
     - ``rnc_chip`` and ``rnc_chip_rev2``: the rings stand 5.0 um apart (flow/settings.tcl). ``rnc_chip_4lane`` and ``rnc_chip_4lane_m2`` keep 2.0 um (README, Known issues).
     - The own deck scripts/tm2_wide_space.drc in sign-off of ``rnc_chip`` and ``rnc_chip_rev2`` and in ``make tm2-space``, with the fault cases of ``make tm2-space-test`` (run record TopMetal2 wide-line space).
