Throughput change
=================

The first bench gave 1.29 updates per cycle on the workload (run B1). The
changes below were made one at a time, each kept only for its figure on the
workload run (updates per cycle, MERGE_WIDTH 2 / 1):

.. list-table::
   :header-rows: 1

   * - step
     - width 2
     - width 1
   * - first RTL (B1)
     - 1.290
     - 1.270
   * - second fetch held in the hub, diagonal sent on its last update, broadcast grant asked with it (8-word buffer)
     - 1.495
     - 1.437
   * - reciprocal used in the cycle it arrives
     - 1.533
     - 1.445
   * - next row scheduled once every pivot of the current one is buffered
     - 1.582
     - 1.439
   * - 16-word pivot buffer (kept)
     - 1.628
     - 1.599
   * - 16-word buffer without scheduling ahead
     - 1.577
     - 1.513
   * - kept design without the hub's same-cycle release
     - 1.524
     - 1.527

The time from one row's broadcast to the next fell from 52.6 to 41.5 cycles at
width 2. The lane grew from 28,410 to 32,969 synthesized cells (width 2). With
every width above the planned cell count, MERGE_WIDTH was set to 1, whose bar
of 1.5 the workload meets. Removing the product's forward into the multiplier
(the routed lane's worst path) later gave 1.622 at width 1 (commit ec2cc81).

What still limits width 2: about 27% of rows miss capturing row i-1's
broadcast because the lane is still fetching an earlier pivot, overlapped
fetches leave at least 3 idle cycles each, owners are contended (average
fetch latency 9.3 cycles against 6 uncontended), and the broadcast moves one
beat every 2 cycles.

The change was reviewed against the protocol rules and model-checked (the
crossbar and grant models of the protocol model notes); every rule was shown
needed by a variant that breaks it, and no fault was found.
