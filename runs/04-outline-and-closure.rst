Plan's utilization, pin registers and the clock trunk
=====================================================

This run is CI's flow on a clean checkout of commit b20c61b: synthesis,
layout of both levels through detailed routing, and the flow's own timing
with its extraction at both corners in every mode.

Changes since the first layout
------------------------------

* The transform's rotators take Booth-coded twiddles with a code and operand
  register per multiplier, and a fourth stage (partition 86,889 to 82,064
  cells).
* Pin registers are placed beside their ports after the first global
  placement and held there, and scan chains start and end on them.
* The top's clock runs as a trunk to the die centre with four equal branches,
  built against the partitions' insertion delay from their routed views.
* The partition outline follows the plan's starting utilization (cells and
  macros over the core, 62.7%), 215.136 x 166.32 um; the previous outline
  stood at 74.7% by that count.

Figures
-------

=========  =====  ======  ==============  =============  =============
level      mode   corner  setup WNS (ps)  hold WNS (ps)  hold TNS (ns)
=========  =====  ======  ==============  =============  =============
aclr_path  func   SS      +10.0           +28.4          0
aclr_path  func   FF      +123.8          -10.1          -0.689
aclr_path  shift  SS      +2,335.7        +28.4          0
aare_aclr  func   SS      +6.0            +27.5          0
aare_aclr  func   FF      +157.2          +9.7           0
aare_aclr  shift  SS      +250.1          +27.5          0
=========  =====  ======  ==============  =============  =============

mbist equals func at both levels. Both levels routed with no router
violation and no unrouted net, and the routed netlists were proved
equivalent to the RTL with scan shift held off. The top's five clock trunk
buffers had their supply pins on no net (10 pins), because they were made
after the grid's connections; commit ab29e0a connects them, and the layout
check of the top then found 0 pins off their nets.

The partition's hold misses at FF are on pin registers of coef_data,
ddc_data, bus_addr and bus_wdata: their input budgets count from the mean
clock arrival with no credit for the top's wire, while the pin registers are
clocked early in the partition's tree. They stand in the open items.

Not run
-------

Sign-off's own timing with its extraction, power, IR drop, DRC and LVS.

Mutants
-------

The top's mutant check passed (commit 3b2a3a9, 12 min 50 s on 8 threads).
These survived and need better tests:

* ``rtl/path_power.sv:66``, a Booth digit constant, reachable only with
  transform outputs above half scale
* ``rtl/aare_regport.sv:143``, read data on a write acknowledge, which the
  interface leaves open
* ``rtl/path_chacc_product.sv:19``, a partial product bit
* ``rtl/path_chacc.sv:290``, the clear of the channel sums' high part
* ``rtl/aclr_path.sv:163``, the transform gate's enable in reset
* ``rtl/path_bist.sv:60``, the second pass flag of the memory test

The partition's mutant check passed too (14 min 30 s on 6 threads), with
these survivors:

* ``rtl/path_chacc.sv:124``, the stop comparison of channel membership
* ``rtl/path_pfb.sv:95``, a Booth digit case of the coefficients
* ``rtl/path_binstat.sv:193``, the last-frame flag stuck at 1
* ``rtl/path_bist.sv:86``, an address bit of the downward March elements
* ``rtl/path_binstat.sv:245``, a bit of the result stream's position
