Power grid: Metal5 over the standard cells
==========================================

The first power-grid run on the floorplan stub had Metal1 rails, horizontal Metal5 stripes over the
whole core at 50 um pitch and vertical TopMetal1 stripes, with the rails joined to TopMetal1 by via
stacks. pdngen did not finish. After 31 minutes of one core the log still ended at the first grid:

.. code-block:: text

   [INFO PDN-0001] Inserting grid: core

Three short runs of 100 s each took one element out at a time.

.. list-table::
   :header-rows: 1

   * - core grid
     - result
   * - rails, Metal5, TopMetal1, rails to TopMetal1
     - not finished in 100 s
   * - Metal5, TopMetal1, no rails
     - finished in 2 s
   * - rails, Metal5, TopMetal1, no rail connection
     - finished in 2 s
   * - rails, TopMetal1, rails to TopMetal1, no Metal5
     - finished in 2 s

The via stacks from the rails to TopMetal1 pass the Metal5 layer, and with Metal5 stripes of both
nets in the way pdngen did not converge on the L-shaped core. Metal5 runs parallel to the rails, so
over the standard cells it can only join TopMetal1 and carries no current to the rails. The grid now
keeps Metal5 over the SRAMs only, where it crosses their Metal4 supply pins, and feeds the rails
from TopMetal1 directly. The whole grid then takes 2 s on the full design.

An earlier check_power_grid in the grid stage failed (PSM-0069) on tie cells that the floorplan
had inserted but not yet placed. The check moved to the placement stage, where both nets pass:

.. code-block:: text

   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

Not checked yet: the static IR drop of this grid.
