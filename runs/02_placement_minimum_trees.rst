Placement: minimum chains in the lanes
======================================

The first placed database (RTL commit c3b3ecb, flow at 7.5 ns, sign-off
functional constraints with OCV and uncertainty, ideal clocks, placement
parasitics) missed the slow corner by 4.1 ns. The report of failing endpoints
grouped by register read::

      -4.139    36 u_lane[k].u_datapath.u_minimum_vertical.running_minimum[]
      -3.987    36 u_lane[k].u_datapath.u_minimum_upper_right.running_minimum[]
      -3.899    34 u_lane[k].u_datapath.u_minimum_upper_left.running_minimum[]
      -2.493    16 u_lane[k].u_datapath.cost_minimum_stage3[]
      -1.238   154 u_lane[k].u_datapath.u_aggregator_upper_right.partial_stage3[]
      -1.188   177 u_lane[k].u_datapath.u_aggregator_vertical.partial_stage3[]

The group minimum of the eight u values and the minimum of the eight costs were
written as loops that compare each value with the running result, which
synthesis kept as chains of seven compare-and-select steps. The u stage added P1
to both neighbours before comparing, behind a P1 register that fans out to 192
adders.

Commit 758684b rebuilt both minima as trees of three levels, compared the
neighbours before adding the step, and registered C + P1 in stage 2 and C + P2
in stage 4. The bench passed unchanged. The functional placement then read:

==========================  ===========  ==========  ===========
run                         WNS (ns)     TNS (ns)    hold (ns)
==========================  ===========  ==========  ===========
c3b3ecb, first placement    -4.139       -624.956    -0.539
758684b, same flow          -0.351       -2.085      -0.251
758684b, with flow repair   -0.026       -0.113      -0.292
==========================  ===========  ==========  ===========

The last row adds the flow's post-placement repair and leaves ``scan_en`` and
``test_mode`` free with a zero input delay in the flow's SDC, which stopped
repair from chasing the scan-enable tree (-0.47 ns before). Its worst path is
still a running minimum: four compare levels of about 1.5 ns, of which 2 ns is
``o21ai_1`` select drivers on 30 to 50 fF. Hold is judged after the clock tree.
The limit for this step was -0.375 ns, 5% of the period.
