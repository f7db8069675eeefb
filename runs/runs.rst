Runs
====

Each row is a run that decided something; its record is beside this file.
Slack is setup at SS with the functional constraints; hold is at FF.

.. list-table::
   :header-rows: 1

   * - Record
     - RTL commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow (tracks)
     - DRC
     - Std-cell area (um2)
   * - 01_first_synthesis
     - bb100f5
     - synthesis
     - -19 (estimate)
     - n/a
     - not run
     - n/a
     - n/a
     - 12,824
   * - 02_first_placement, block
     - bb100f5
     - global route, no repair
     - -764.2
     - -1,933.5
     - not run
     - 197,186
     - not run
     - 16,270
   * - 02_first_placement, split
     - bb100f5
     - global route, no repair
     - -281.9
     - -301.3
     - not run
     - 1,150
     - not run
     - 15,822
