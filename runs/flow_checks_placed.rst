The placed checks on bad inputs
===============================

Run check-bad-placed: flow/check_placed.tcl and scripts/check_floorplan.tcl
on copies of the placed database of run ci-3 (dd8172b), each spoiled in one
way. On the database as placed both pass (run ci-3). Every spoiled input
failed with OpenROAD's exit status 1, which fails ``make flow-ci``.

.. list-table::
   :header-rows: 1

   * - input
     - check
     - failure printed
   * - SDC with ``set_load 5 [get_ports out_sample]``, a port that does not exist
     - placed checks
     - ``[ERROR FLW-0002] SDC read with a warning: [WARNING STA-0366] port 'out_sample' not found.``
   * - SDC without the input delays of the three reset pins
     - placed checks
     - ``check_setup: Warning: There are 3 unconstrained endpoints.`` at the
       first stage of each reset synchronizer
   * - rank 0 of column 0 moved onto rank 1, turned R180, left PLACED, and
       one buffer's VDD pin disconnected
     - placed checks
     - macro not fixed, the two macros overlap, ``PSM-0038`` unconnected M4
       shapes of VDD and VSS on the moved macro, ``input1/VDD is not on VDD``
   * - the same macro moved to (20, 60) um instead
     - floorplan and scan check
     - orientation R180, 38.7 um below the north edge, its pin edge facing an
       80.2 um gap, its neighbour's pin edge facing 0 um, 129 rows inside a
       macro halo, 5 soft blockages for 3 channels: 65 passed, 6 failed

The reset case is the one that the first placement met in earnest: with only
``set_max_delay`` on the reset pins, the synchronizers' first stages were
unconstrained endpoints in OpenSTA. The SDC now gives each reset pin an input
delay of 0 from its domain's mean clock arrival, under the same bound.
