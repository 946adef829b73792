==========================================
r04 SLVT lane columns, stopped at global route
==========================================

1 Run
=====

The scripts of commit c896ee4 were run from the detailed placement of r03
(identical inputs up to that stage) with ``make final NUM_CORES=6``, and the
run was stopped at the start of detailed routing to free the machine. The
clock stage now makes each lane's 32 launch flops SDFHx2 SLVT, merges each
data pin's inverter and port buffer into one INVx3 SLVT pin driver (128
pins), and delays each lane gate's clock input by two BUFx4 SLVT buffers.
The repair stages leave the dac_data endpoints out of hold repair.

2 Figures
=========

The flow's reports and the own checks, run on the globally routed database
with placement parasitics, give the figures below.

==========================  ==============  ============  ==============
Figure                      Limit           r03           r04, global
                                                          route
==========================  ==============  ============  ==============
Setup WNS after repair      ≥ 0             +7.3 ps       +7.3 ps
Hold WNS after repair       ≥ 0             −58.5 ps      +8.5 ps
core_clk insertion, SS      ≤ 350 ps        284.8 ps      233.2 ps
core_clk skew, SS           ≤ 80 ps         107.9 ps      75.0 ps
East data to fclk, SS       ±20 ps          +28.7/+105.3  −33.2/+25.2
East data to fclk, FF       ±20 ps          +12.6/+44.2   −5.1/+11.8
==========================  ==============  ============  ==============

The setup and hold rows come from the flow's global-route report in both
runs. The clock rows of r03 come from its routed design with extracted
parasitics, and those of r04 from placement parasitics, so these rows
compare the clock structure rather than the parasitics. The r03 hold figure is the
false miss on dac_data that stopped hold repair of the other endpoints.

3 Finding
=========

Skew and the fast corner meet their limits. At SS the pins of one lane
spread over about 30 ps, and the rising pairs lie about 30 ps later than
the falling ones, so the window of 40 ps cannot hold both. The column's wire
lengths and the rise and fall balance of the pin driver against the fclk
chain are the next things to change. The run has not been routed, so no
sign-off figure exists for it.
