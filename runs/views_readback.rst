Views read-back after 1.0: the clock tree's dummy loads
=========================================================

The release run's read-back (runs/release.rst) failed the SPEF of every corner on 1,579 drivers "with loads",
every one of them a ``clkload*`` cell. Their cause is in the check, not in the views: the clock tree builder's
dummy loads have an input only, and the views' netlist leaves their output unconnected::

   INVx8_ASAP7_75t_L clkload0 (.A(clknet_2_1_0_clk));

OpenSTA lists such an output among the unannotated drivers. The check took a driver as loadless only when its
net had one end; an output with no net at all (OpenSTA gives NULL as its net) was counted as a driver with loads.
flow/views_readback.tcl now counts an output without a net as a driver without a load, and names the count.

Run: the fixed flow/views_readback.tcl on the release views, unchanged (the views of the release clone at
dc590d3, read through links in a scratch folder), ``make views-readback`` and then ``make views-readback-fails``
on the same views, four threads. Lines from build/views/readback/record.txt of that run:

.. code-block:: none

   views-readback abstract: PASS
   views-readback netlist: PASS
   views-readback gds: PASS
   SPEF SS: 108707 nets, 2033 drivers unannotated (2033 without a load, 1579 of them outputs without a net), 0 partially
   worst slack max -23.627
   worst slack min 6.657
   views-readback SS: PASS
   SPEF TT: 108707 nets, 2033 drivers unannotated (2033 without a load, 1579 of them outputs without a net), 0 partially
   views-readback TT: PASS
   SPEF FF: 108707 nets, 2033 drivers unannotated (2033 without a load, 1579 of them outputs without a net), 0 partially
   worst slack min 1.968
   views-readback FF: PASS
   views-readback: 0 of 6 steps failed

The failing demonstration still fails on its bad inputs (a LEF without pin ``eng_req_valid[3]``, the SS SPEF cut
after a net at half the file, the TT SPEF cut inside a net):

.. code-block:: none

   views-readback-fails: the read-back failed on the missing pin, the unannotated nets and the unreadable SPEF as it should

The slack lines come from the views' own SDC (constraints/views.sdc, no driving cell), so they differ from the
sign-off run's figures; they are not sign-off figures.
