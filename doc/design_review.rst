Design review
=============

The plan was reviewed before any design work by reviewers who had only the requirements and the plan. They worked concrete cases through it and reported faults they could show. A second set of cases, found by reading the plan and the requirements, came later. Each row gives the failing case, its severity, the fix in the specification, and the bench run, assertion or flow run that covers it. A run named here is a ``+test=`` run of the top-level testbench unless it says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - One-sided FIFO reset. With write pointer 13 and read pointer 12, a core reset clears the read pointer alone. The write side's synchronized copy jumps from Gray 1010 to 0000, two bits at once, and after release the core sees 15 entries in an 8-entry FIFO and replays stale samples. A sample-path reset is the mirror case.
     - high
     - A reset of either side clears both pointers and both synchronizer chains. Each side starts only once it has seen the other out of reset (*Resets*).
     - ``resets``: each reset alone with the pointers near wrap, records checked against the model from the next marked sample
   * - R2
     - Core soft reset cannot be released. The host sets the core soft reset, the core's acknowledge clears before the ring side sees it, and the frame hangs. The write that clears the bit is a core access and is refused, so the core stays in reset until ``rst_n``. A request held through the reset is replayed on release.
     - high
     - The soft-reset bits and the core-in-reset status are ring registers answered without the handshake. Refusal applies to core addresses only. The core ignores a request until it has seen it low.
     - ``resets``: core soft reset set and cleared from the ring in mid-traffic, then an access in the first ring cycle after release
   * - R3
     - BIST entry and exit break the SRAM rule. The datasheet forbids any access one cycle before and after ``A_BIST_EN`` changes, and the Liberty has no arc for it. A host start lands while a lane reads code and the engine writes a record, and on exit a pending read follows at once.
     - high
     - One entry and exit sequence for pin and register starts. A host start only with every station disabled and the engine idle. SRAM accesses from the ring refused during BIST. Result pointers and fill counts cleared after.
     - ``bist`` with a start from the ring mid-traffic, and the assertion in every SRAM wrapper that no ``A_MEN`` or ``A_BIST_MEN`` is high one cycle either side of an ``A_BIST_EN`` edge
   * - R4
     - Time tags move with FIFO latency. Tags counted in core cycles since a synchronized 1PPS change by up to 25 ns across a reset and step by 25 ns whenever wander costs a slot.
     - high
     - ``pps`` is synchronized in the ADC domain and marks a sample through the FIFO. Tags are samples since the marked sample, plus the code NCO's phase.
     - ``timetag``: one signal tagged identically after a core reset at each of the three slot phases and with a wandering ``adc_clk``
   * - R5
     - Slip check wrong for the first 128 epochs. After BIST (all words 0) a station with a steady residual of 40 cycles and a threshold of 2 is flagged at epochs 1 to 121. On re-enable the old track's residuals bias the mean.
     - medium
     - A fill count per station, cleared by reset, enable and BIST. No subtraction and no slip test until it reaches 128, and records are marked as filling.
     - ``slips``: enable, disable and re-enable with different residuals, against the model; ``bist`` followed by tracking; ``history_reset``: a core soft reset in mid-track after 135 epochs, with the history full
   * - R6
     - Code words taken by the wrong context. Contexts 0 and 1 enabled at the same code phase request reads in consecutive cycles. Context 0's word sits in the shared read register one cycle before its phase and is overwritten by context 1's.
     - high
     - Each context's read is timed so that its word is in the read-data register exactly during its own phase. Host writes use the same cycle.
     - ``codes``: two contexts of one lane enabled by one write at equal code phase, against the model
   * - R7
     - Ring answer not ready for the next frame. The answer of a result read comes back 60 to 70 ns after the frame ends and crosses two ring flops, so a frame one ring cycle later shifts out stale data. With ``ring_clk`` stopped between frames it is never loaded.
     - medium
     - ``ring_frame`` stays low for at least four running ring clock cycles between frames (*Interface*, *Register ring*). A frame that starts before the answer is back carries a not-ready status.
     - ``ring``: frames with gaps of four and of three ring cycles
   * - R8
     - The die cannot hold the core. Pads sit 140 um in from the die edge and are 180 um deep, so a 2.5 mm die leaves 1,860 um inside the pads, less than the 1,950 um core and less than one SRAM row with its channel.
     - high
     - The die is the core plus about 710 um. The band above row 2 is about 350 um. The three pads of the north and east sides nearest the keep-out are I/O supplies.
     - the floorplan check in CI (pad sides and order, macros inside the core, keep-out clear) and the placed layout picture in runs/
   * - R9
     - SRAM read data used without a register. With 6.5 ns clock to output, 5% OCV, 0.25 ns uncertainty and a scan flop's setup, 0.74 ns remains. A BIST compare on raw ``A_DOUT`` misses by about 1 ns, a running sum off a history read by about 1.5 ns.
     - medium
     - ``A_DOUT`` of all seven SRAMs goes straight into a register in the wrapper, beside the macro. Each SRAM's clock arrives no later than its read-data register's.
     - placed slow-corner timing of every ``A_DOUT`` path in func and bist, recorded in runs/
   * - R10
     - Result SRAM far from its writer and reader. The plan puts the result SRAM at the west end of the north edge, while the engine that writes its records and the ring that reads them lie to the east. Every record word crosses most of the die, and signoff-17's worst setup path (-2.174 ns) ends at the SRAM's write-data register after six wire buffers.
     - medium
     - No change of position. With the SRAM against the keep-out's west side, pins facing south and a 40 um channel for the grid, the placed half perimeter of the result-to-engine nets grew from 40,720 to 53,076 um and that of the result-to-ring nets fell from 30,680 to 28,076 um, so the plan's position stays. The long record nets are driven through buffers beside their drivers in the ECO instead.
     - placement trial ``trial18`` against route-17 (runs/run-18.rst); routed timing of signoff-20, whose worst reported setup paths are a reset release and register-file paths, none of them a record path

Two further points were accepted as notes. A context's NCO is written only in its own phase, so the carrier loop latency moves in steps of three cycles; with the lane pipeline the bound is met with the new words in force from the sixth sample after the dump. The ADC data pads need about 2 ns of hold padding at the fast corner, since the data may change right at the edge; the flow puts delay cells after them until hold is met (six on each pad in run-14).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Time tags wrong and not flagged after a reset. A core soft reset 0.4 s after a mark clears the second and sample counts, so a dump 0.1 s later carries about 4,000,000 instead of 20,000,000. A sample-path reset or an overflow loses samples, and every later tag in that second is early.
     - high
     - Each record carries ``TIME_VALID``. A core reset, a sample-path reset and a FIFO overflow (the new ``gap`` bit of the FIFO entry) clear it, and the next marked sample sets it. The host writes ``SECONDS`` again after such an event.
     - ``resets`` and ``overflow``: ``TIME_VALID`` 0 after each event and 1 from the next marked sample
   * - S2
     - Accumulators overflow within one full-length code period. At unity gain a matched station of amplitude 80 over 163,840 samples sums to 13,107,200, beyond a signed 24-bit accumulator, and wraps.
     - high
     - The mixer output is divided by 128 with rounding, so it stays within ±44, and 44 × 163,840 = 7,208,960 fits. The period is at most 163,840 samples, and a larger ``PERIOD`` write is refused.
     - ``ring``: ``PERIOD`` range refused; model self-check of the mixer bound; ``track`` at full-scale input
   * - S3
     - No rule for a dump that arrives before the engine has read the last one. With all periods short, a context overwrites its dump while it waits, and an epoch disappears without a flag, or the prompt comes from one epoch and the early and late values from the next.
     - high
     - The shortest period is 128 samples (384 cycles) and a service takes at most 42 cycles, so nine services fit. A shorter ``PERIOD`` is refused. A dump that finds the previous one untaken is dropped whole and flagged in the next record (``OVERRUN``).
     - ``virus`` at period 128 with every record checked; ``ring``: ``PERIOD`` of 127 refused
   * - S4
     - An idle slot can lose a code word or an NCO word. The word reaches the read register in context 1's phase of a slot that is idle, so context 1 is not clocked and context 2's read replaces the word.
     - high
     - An idle slot stops only sample-driven updates. Code-word capture and engine writes still take place in their phase, with the clock gate enabled for them.
     - ``idle_slots``: ``adc_clk`` held low for two extra periods after every sample, so that every code-word capture and every record write meets an idle slot (11 of 11 crossings, 29 of 29 records, counted from the clock edges), records against the model; ``timetag`` with 3 ns of wander
   * - S5
     - A core soft reset can corrupt code SRAM contents. Reset asserts asynchronously and can change the SRAM's address or enable near a clock edge while a lane reads.
     - medium
     - The code SRAM contents are undefined after any core reset, and the host loads the codes again before it enables a station (*Interface*, *Clock domains and resets*).
     - ``resets``: codes loaded again after each core reset before the stations restart
   * - S6
     - Scan capture between clock domains is not timed. In capture (``test_mode`` 1, ``scan_en`` 0) all domains run on ``clk``, but the shift mode holds ``scan_en`` at 1 and the functional mode treats the crossings as asynchronous, so hold between the ADC and core trees is never checked.
     - high
     - The shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so shift and capture paths are both timed on ``clk`` at 50 ns.
     - ``signoff`` timing in the shift mode, at both corners

Review of the band-trunk clock tree
-----------------------------------

The core clock's tree was changed after routing had shown the flow's tree detouring round the SRAM rows (*Specification*, *Clock tree*). The change was reviewed in the same way, from the requirements, the specification's clock section, the tree scripts and the first figures of run-22.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 30 16

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - SRAM step undoes the band balance. On cts-22b the result SRAM was 0.339 ns ahead of its first read-data register on placement estimates, under the 0.35 ns margin, so its clock buffer moved from the SRAM feed onto band 2's branch net after the bands had been balanced. About 1,000 um of wire to the SRAM then loaded that net, and every register of band 2 came 0.21 ns later (2.509 to 2.719 ns at the first read-data register).
     - medium
     - The SRAM step runs before the band balance, which then sees the moved buffer's load.
     - cts-23 and its global route (runs/run-22.rst)
   * - C2
     - Test clock alignment counts only single-bit registers. The registers behind each clock mux were found with ``get_pins`` on database names whose bus brackets are escaped, so 167 pins behind the ADC mux (the FIFO entries among them) and 108 behind the ring mux were dropped, and the same names were counted as core registers. Hold repair after the tree then started from -1.77 ns on exactly those registers and added 1,083 buffers.
     - medium
     - Pins are found by name with ``find_pin`` and compared without escapes; the log gives the count behind each mux. A mux input never moves onto a net that already has eight loads.
     - cts-23 log and hold buffer count (runs/run-22.rst)
   * - C3
     - Buffer count misstated. The specification said every tap is three trunk buffers below the pad; the pad drives three repeaters, the last of which is the centre, and each tap is five buffers below the pad before balancing.
     - low
     - The count is given as the code builds it.
     - *Specification*, *Clock tree*

Cases worked through without a fault: SRAM input setup with the SRAM clocked about 0.8 ns early (1.23 ns of skew against the address's setup of -0.74 ns at slow), SRAM output hold at the fast corner, the balance at the fast corner (the trunk's wire adds a few picoseconds, so the balance is cell delay and scales evenly), static drop on the trunk buffers, and the branch buffers in the soft blockages of the row 1 and row 2 channels. Not worked through: clock-pin slew at the typical corner before routing (the flow loads only the slow and fast views), and a band's loads changed by an ECO.
