Fabric bus congestion over the outer banks
==========================================

The first placement of the real netlist reported a global-route overflow of 12,265, and the first global route after the clock tree stopped with 11,193::

   Metal2          349951        154117           44.04%             0 / 15 / 4693
   Metal3          594675        300532           50.54%            19 /  0 / 6073
   Total          2808304        856918           30.51%            36 / 32 / 12265

Of the overflow, 97% was on the 328 fabric port nets, in gcells over the west and east bank columns, where the router reported a capacity of 0 on every layer. The route guides of ``fab_in_data[5]`` left its Metal5 pin at once, went down to Metal3 and ran along the halo under the strip instead of crossing the bank on Metal5.

Global routing of the fabric port nets alone, with the other nets set aside, gave the same overflow (8,276) with the power grid removed and with every obstruction of the SRAM views removed, so neither was the cause. With the four outer banks moved 30 um inwards, away from the core's edge, it fell to 145. The floorplan now leaves a channel of 30.24 um (63 sites) between the core's west and east edges and the outer banks, and the floorplan check holds it.

The experiment scripts are not kept; the run that followed the fix is recorded in the run table.
