run8: free-entry ranking as a parallel prefix
=============================================

run8 is ``make groute`` at commit 1abcea6 of branch tracker-rank (main at 475a91f with the tracker change of review
row 35 on that branch), on 8 threads, in its own build folder. The tracker's ranking of free entries is a four-level
prefix of saturating counts there, and the allocation reads one-hot entry and lane orders. The change is proven
equal to the tracker of 475a91f (``make tracker-equiv``: 3,441 of 3,441 points), and in the generic mapping of
``make tracker-depth`` it shortens the tracker's longest path from 73 to 34 cells. Every other input equals run7's.

.. list-table::
   :header-rows: 1

   * - point (flow SDC, SS setup / FF hold)
     - run7 (475a91f flow, 5017fbe design)
     - run8
   * - placement, standard cells
     - 93,769, SLVT 14.7%
     - 94,354, SLVT 15.4%
   * - clock tree, before repair
     - -89.20 / -71.94 ps
     - -122.30 / -99.80 ps
   * - clock tree, after repair
     - +4.33 / +3.80 ps
     - +4.21 / -22.85 ps (418.7 ps TNS)
   * - global route, before repair
     - -77.29 / -21.53 ps
     - -193.64 / -21.12 ps
   * - global route, setup repair
     - +5.03 ps (78 resized, 58 buffers)
     - +5.29 ps (263 resized, 146 buffers)

After the tree, the worst path of run8 runs from ``u_tracker/miss_q_vpn[0][4]`` through the page compare into
``gen_entry[13].vpn_q[2]``. After the compare it has about ten logic cells, against about twenty in run7's, but
nine buffers on the page bit's fanout to the sixteen comparators and 132 ps between the launch (512.4 ps) and the
capture behind the entry gate (380.3 ps) take most of the cycle. Before repair at global route the worst path ends at
``turn_valid`` through an ``AOI211x1`` that drives 22.4 fF with 345 ps of slew, a sizing that the repair mends. Both
runs repair setup to the margin at global route, so the change shows no gain that this stage can measure; the
ranking's cells are no longer on the worst paths, and the page bit's fanout and the clock skew between the miss
registers and the entry gates are. The change stays on its branch until a routed run of it is extracted. Hold at FF
after the tree was worse in run8 (-22.85 ps), and after the late-branch moves at global route it was -83.16 ps at SS
over 3,041 endpoints; the hold repair of that stage had not ended when these figures were taken, and the run was not
taken to detailed routing.
