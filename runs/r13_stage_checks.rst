r13: stage checks seen to fail
==============================

The flow through placement now stops on four faults, each checked by a procedure in ``flow/checks.tcl``:

.. list-table::
   :header-rows: 1

   * - Fault
     - Stage
     - Check
   * - illegal macro placement
     - floorplan, global placement
     - every macro inside the core, on the manufacturing grid, clear of the others and fixed
   * - unconnected supply
     - grid, global placement, detailed placement
     - every supply pin of every cell and macro on the net of its kind, after ``global_connect``
   * - constraint that matches nothing
     - scan stitching
     - read of each mode's constraints; any "not found" or "does nothing" line fails
   * - unconstrained endpoint
     - scan stitching
     - ``check_setup -verbose`` in each mode finds no gap

The constraint checks run once the chains are stitched, because before that every scan data input is open and
counts as an unconstrained endpoint (7,933 of them). On the placed design of r12 all four pass (2 modes, 86,942
supply pins, 8 macros).

Each was run once on a spoiled input, from ``3_2_scan_stitch.odb`` in a scratch session:

::

    == constraints, one port that is not there
    constraints: func: [WARNING STA-0366] port 'no_such_port' not found.
    == constraints, the slot strobe without a delay
    constraints: func: Warning: There are 17278 unconstrained endpoints.
    == a macro moved onto its neighbour
    illegal macro placement: g_bank\[0\].u_bank.u_sram.u_macro overlaps g_bank\[1\].u_bank.u_sram.u_macro; ...
    == one cell's ground pin open
    unconnected supply pins: 1, such as _3993_/VSS

All four raised an error, which ends the stage with a non-zero status. The scratch inputs are not kept in the
project.
