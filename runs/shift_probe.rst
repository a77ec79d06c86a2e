Shift mode with scan_en free
============================

The shift mode held ``scan_en`` at 1 by case analysis. OpenSTA passes no edge through an ICGx1 whose test enable is
held high, so the scan flops behind the micro-cache, queue-slot and tracker clock gates had no setup or hold check in
shift, and since ``scan_en`` was a constant in both sign-off modes, the scan-enable tree was timed in neither. The
shift mode now leaves ``scan_en`` free and gives it the 40% input delay of ``constraints/ports_test.sdc``.

``scripts/probes/shift_timing.tcl`` reads a database with the shift constraints and counts the checks on the D and SI
pins of the scan flops behind a clock gate, and the paths that start at ``scan_en``. It ran on a placed database of the
same netlist (the 1.2 flow's run12 at 5_place.odb, ideal clocks, placement parasitics, one thread), once with
``constraints/shift.sdc`` and once with a copy that holds ``scan_en`` at 1 as before. The full outputs are
shift_free_place.txt and shift_held_place.txt.

.. list-table::
   :header-rows: 1

   * - figure
     - ``scan_en`` held at 1
     - ``scan_en`` free
   * - D and SI pins of gated scan flops with a setup check
     - 144 of 18,208
     - 18,208 of 18,208
   * - the same, with a hold check
     - 0 of 18,208
     - 18,208 of 18,208
   * - setup from ``scan_en`` at SS
     - no path
     - +4,108.6 ps
   * - hold from ``scan_en`` at SS, at FF
     - no path
     - +74.2 ps, +39.1 ps

The slacks are on ideal clocks and placement parasitics, so they show that the paths are timed, not what the routed
block gives. Those figures come from the sign-off run of release 1.1.1.
