Arbelos-FDLM design review
==========================

The plan was reviewed before design work by working concrete cases through it:
normal operation, limits and mode changes, the budgets, and the power and
floorplan structure. Each row below is a case that failed on the plan as first
written, with its severity, the change that followed and the test or run that
covers it. Rows D1 to D6 come from a second reading of the plan against the
requirements. The status of each test or run is in the README and in ``runs/``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With identity transformations and one Yc pole (a = 0.9, r = 0.1) the block
       returned ip(n) = G vp(n) + Ih(n). The solver needs Ih(n+1) before it solves
       step n + 1 and stamps G itself.
     - high
     - The block returns Ih(n+1) = ip(n+1) - G vp(n+1). The lanes compute P two
       steps ahead and the direct unit adds the E terms after the beat.
     - every current beat of every bench run against the model;
       FIGURE latency_cycles
   * - R2
     - A 100 Hz Yc pole driven at 50 Hz has a state gain of 712 and saturates a
       24-bit state; a 1 Hz pole factor does not fit a 16-bit fraction.
     - high
     - b = 1 - a with a 4-bit exponent per entry, normalized state z = b x.
     - model test against double precision; bench run slow_poles
   * - R3
     - D from 2 to 254 could not place a 255.4-step line, and at D = 255 a leading
       partner overwrote the slot before it was read.
     - medium
     - D from 3 to 255; the older sample is the previous step's newer sample, kept
       in a register.
     - bench run delays (D = 3 and 255, partner leading and lagging)
   * - R4
     - An H filter with d = 0 and one pole (r = 0.02) gave hm 0.02 short at every
       step, since H had no direct term.
     - low
     - All 24 filters have direct and E terms, held with the folded products as 75
       partition constants.
     - bench run direct_terms
   * - R5
     - With the reset distribution stages on a scan chain, a shifted 0 reset every
       flop of four partitions.
     - high
     - The reset synchronizer and distribution flops are on no chain, test_mode
       bypasses every register on the reset paths and stays 1 through capture.
     - ``make sim-scan``: a shift through every chain of each level's netlist
       (run on the netlists after the clock tree, runs 10 and 11)
   * - R6
     - Partner ends enabled by one write in mid-step numbered the same step
       differently and read each other's waves one step off.
     - high
     - One step counter in the top; beats and waves carry the step number;
       enables and partners change at a step boundary.
     - bench run partners
   * - R7
     - An hresetn pulse during a coefficient read let the old response complete the
       first transfer after the reset.
     - medium
     - After a reset the core side takes a request only with nothing open, and a
       response with the wrong tag is dropped.
     - bench run fabric_reset
   * - R8
     - Six taps could not feed a vertical-only TopMetal1 grid within the top's
       share of the drop.
     - high
     - A horizontal TopMetal1 spine per rail along the centre line, with the taps on
       the spines.
     - signoff ir at each level, fed at the twelve taps (not run yet)
   * - R9
     - The cell area left out the registers, so the partition would have started
       at 60% utilization.
     - medium
     - The outline is derived from the first synthesis's area at 53%.
     - floorplan script's utilization figure, ``runs/``
   * - R10
     - At LANES = 5 the coefficient memory held 255 words and its port was
       overcommitted.
     - low
     - Descriptors and constants are registers; u_coef holds entries and exponents
       (224 words at LANES = 5).
     - tests/lanes5
   * - R11
     - The partition's IR run was fed over every TopMetal1 pin, a feed that does
       not exist.
     - medium
     - The partition's run is fed at the tap points of its worst-placed copy.
     - signoff ir on fdlm_part, fed at u_part3's VDD tap and u_part0's VSS
       tap (not run yet)
   * - R12
     - The fill plan named only the density rules, not the gradient rule.
     - low
     - A project script measures the density gradient between neighbouring stepped
       windows.
     - ``make density-part``, ``make density-top`` on the filled GDS (not run
       yet)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The split y(n+1) = d u(n+1) + P(n+1) + E u(n) drops each pole's immediate
       response. With d = 0, one real pole a = r = 0.5, zero state and a unit step,
       the filter gives 0.5 and the split gives 0, and G is wrong with it.
     - high
     - The direct term is D = d + sum Re(r), in G, in the direct unit and in every
       folded constant.
     - model test of the split case and of the whole split model against the
       unsplit convolution
   * - D2
     - Nothing held vin_ready low while a partition was busy. With iout_ready low
       for 300 cycles, a current was lost and a pass was cut short by the next
       beat.
     - high
     - The link sends a beat only to a partition that holds a credit and only with
       an output slot reserved for its current; the input buffer fills and
       vin_ready falls.
     - bench run backpressure
   * - D3
     - A step inferred from end order missed the boundary when ends 0 and 1 were
       replaced by 2 and 3, and the link could hang.
     - high
     - vin_first opens a step; end order serves only the ORDER_ERROR flag.
     - bench run partners
   * - D4
     - Clearing both sides of the bridge asynchronously on either reset let
       fdlm_cfg capture a request with a partly cleared address or data.
     - high
     - The other domain's reset is synchronized on assertion and release and
       clears the bridge synchronously.
     - bench run fabric_reset (aborted write read back whole); signoff crossings
   * - D5
     - A 1 Hz pole's 24-bit normalized state does not move for inputs below 0.47%
       of full scale.
     - medium
     - A real pole keeps a 48-bit state whose lower half is fraction bits.
     - model test (0.4% input settles); bench run slow_poles
   * - D6
     - The VDD and VSS spines and the vertical straps of both rails are all on
       TopMetal1, so a spine and the other rail's straps short where they cross.
     - high
     - Each spine is cut where the other rail's vertical straps cross it and is
       joined beneath them by a short horizontal Metal5 bridge with via arrays at
       both ends. The vertical straps stay whole, and Metal5 keeps its
       horizontal direction.
     - the grid script builds the cuts and bridges and check_power_grid passes
       at placement (runs 04, 05); signoff grid and ir need the routed grid
