KINKAJOU-GAU integration
========================

``gau`` is a hard block of 139.05 x 194.67 um in ASAP7, with its standard
cells, 14 SRAM macros and power grid inside. This manual gives what a top
level needs to place, connect, time and test it. The pins' meaning is in
KINKAJOU-GAU interface and the behaviour behind them in KINKAJOU-GAU
specification. Unless another run is named, every figure is taken from
A0's final database of sign-off run 3 (runs, record "Sign-off run 3: A0
from an empty build folder"), built from an empty build folder with the
flow of commit 66a5f07 and signed off at commit 81f99a7. The B0 stepping
keeps A0's outline, pins, clock tree and function (KINKAJOU-GAU B0
change).

Placement
---------

A network card carries two instances of ``gau``, one for each A and B port
pair, that is one for each feed. The two share no logic and no pins. Each
takes its own feeds, lanes, resets and scan pins, and both take ``clk_core``
and ``clk_ref``.

The block is routed on M1 to M7, and its power grid ends in M7 straps that
are its supply pins, so the top may route over it on M8 and M9 only. Feeds
enter on the west edge and lanes leave on the east edge, both on M4 and M6.
Clocks, resets, test and scan pins are on the south edge on M5. To place
both instances:

- Keep each one in R0 or MX. Either keeps the feeds west and the lanes
  east, MX turns the clock edge north. MY and R180 swap the feed and lane
  edges.
- Keep every pin on the top's tracks: M4 and M5 have a pitch of 0.048 um
  and M6 and M7 of 0.064 um, so an origin on a multiple of 0.192 um in x
  and y keeps the block's tracks on the top's, where both start from the
  same offset.
- Bring each instance's ``clk_core`` to the middle of its south edge. The
  block builds its own tree from that pin, and at SS the registers of
  release 1.2's A0 are reached 263.9 to 321.1 ps after it and the SRAM
  clock pins 308.5 to 333.7 ps after it (``make check-targets``), and
  those of B0 264.2 to 321.4 ps and 308.8 to 334.0 ps (``make
  eco-targets``). The Liberty views carry this latency in their arcs.
- Feed each instance's 13 VDD and 13 VSS straps from M8 (see Supplies).

Pins
----

The floorplan places the pins itself, from the lists in flow/floorplan.tcl,
and ``make check-targets`` holds the routed database to the same order. The
table below is generated from the routed database by flow/views_pins.tcl
(``make views``, file gau_pins.csv). Positions are of each pin's centre
along its edge, in um from the south-west corner of the die: upwards on the
west and east edges, eastwards on the south edge.

.. csv-table::
   :header: pin, direction, edge, layer, position (um)
   :widths: 30, 15, 15, 15, 25

   feed_b_valid, input, west, M4, 48.540
   feed_b_ready, output, west, M6, 49.232
   feed_b_desc[63], input, west, M4, 49.980
   feed_b_desc[62], input, west, M6, 50.704
   feed_b_desc[61], input, west, M4, 51.420
   feed_b_desc[60], input, west, M6, 52.176
   feed_b_desc[59], input, west, M4, 52.908
   feed_b_desc[58], input, west, M6, 53.648
   feed_b_desc[57], input, west, M4, 54.348
   feed_b_desc[56], input, west, M6, 55.056
   feed_b_desc[55], input, west, M4, 55.788
   feed_b_desc[54], input, west, M6, 56.528
   feed_b_desc[53], input, west, M4, 57.276
   feed_b_desc[52], input, west, M6, 58.000
   feed_b_desc[51], input, west, M4, 58.716
   feed_b_desc[50], input, west, M6, 59.472
   feed_b_desc[49], input, west, M4, 60.156
   feed_b_desc[48], input, west, M6, 60.880
   feed_b_desc[47], input, west, M4, 61.644
   feed_b_desc[46], input, west, M6, 62.352
   feed_b_desc[45], input, west, M4, 63.084
   feed_b_desc[44], input, west, M6, 63.824
   feed_b_desc[43], input, west, M4, 64.572
   feed_b_desc[42], input, west, M6, 65.296
   feed_b_desc[41], input, west, M4, 66.012
   feed_b_desc[40], input, west, M6, 66.704
   feed_b_desc[39], input, west, M4, 67.452
   feed_b_desc[38], input, west, M6, 68.176
   feed_b_desc[37], input, west, M4, 68.940
   feed_b_desc[36], input, west, M6, 69.648
   feed_b_desc[35], input, west, M4, 70.380
   feed_b_desc[34], input, west, M6, 71.120
   feed_b_desc[33], input, west, M4, 71.820
   feed_b_desc[32], input, west, M6, 72.592
   feed_b_desc[31], input, west, M4, 73.308
   feed_b_desc[30], input, west, M6, 74.000
   feed_b_desc[29], input, west, M4, 74.748
   feed_b_desc[28], input, west, M6, 75.472
   feed_b_desc[27], input, west, M4, 76.188
   feed_b_desc[26], input, west, M6, 76.944
   feed_b_desc[25], input, west, M4, 77.676
   feed_b_desc[24], input, west, M6, 78.416
   feed_b_desc[23], input, west, M4, 79.116
   feed_b_desc[22], input, west, M6, 79.824
   feed_b_desc[21], input, west, M4, 80.556
   feed_b_desc[20], input, west, M6, 81.296
   feed_b_desc[19], input, west, M4, 82.044
   feed_b_desc[18], input, west, M6, 82.768
   feed_b_desc[17], input, west, M4, 83.484
   feed_b_desc[16], input, west, M6, 84.240
   feed_b_desc[15], input, west, M4, 84.924
   feed_b_desc[14], input, west, M6, 85.648
   feed_b_desc[13], input, west, M4, 86.412
   feed_b_desc[12], input, west, M6, 87.120
   feed_b_desc[11], input, west, M4, 87.852
   feed_b_desc[10], input, west, M6, 88.592
   feed_b_desc[9], input, west, M4, 89.292
   feed_b_desc[8], input, west, M6, 90.064
   feed_b_desc[7], input, west, M4, 90.780
   feed_b_desc[6], input, west, M6, 91.472
   feed_b_desc[5], input, west, M4, 92.220
   feed_b_desc[4], input, west, M6, 92.944
   feed_b_desc[3], input, west, M4, 93.708
   feed_b_desc[2], input, west, M6, 94.416
   feed_b_desc[1], input, west, M4, 95.148
   feed_b_desc[0], input, west, M6, 95.888
   feed_a_valid, input, west, M4, 96.588
   feed_a_ready, output, west, M6, 97.360
   feed_a_desc[63], input, west, M4, 98.076
   feed_a_desc[62], input, west, M6, 98.768
   feed_a_desc[61], input, west, M4, 99.516
   feed_a_desc[60], input, west, M6, 100.240
   feed_a_desc[59], input, west, M4, 100.956
   feed_a_desc[58], input, west, M6, 101.712
   feed_a_desc[57], input, west, M4, 102.444
   feed_a_desc[56], input, west, M6, 103.184
   feed_a_desc[55], input, west, M4, 103.884
   feed_a_desc[54], input, west, M6, 104.592
   feed_a_desc[53], input, west, M4, 105.324
   feed_a_desc[52], input, west, M6, 106.064
   feed_a_desc[51], input, west, M4, 106.812
   feed_a_desc[50], input, west, M6, 107.536
   feed_a_desc[49], input, west, M4, 108.252
   feed_a_desc[48], input, west, M6, 109.008
   feed_a_desc[47], input, west, M4, 109.692
   feed_a_desc[46], input, west, M6, 110.416
   feed_a_desc[45], input, west, M4, 111.180
   feed_a_desc[44], input, west, M6, 111.888
   feed_a_desc[43], input, west, M4, 112.620
   feed_a_desc[42], input, west, M6, 113.360
   feed_a_desc[41], input, west, M4, 114.060
   feed_a_desc[40], input, west, M6, 114.832
   feed_a_desc[39], input, west, M4, 115.548
   feed_a_desc[38], input, west, M6, 116.240
   feed_a_desc[37], input, west, M4, 116.988
   feed_a_desc[36], input, west, M6, 117.712
   feed_a_desc[35], input, west, M4, 118.428
   feed_a_desc[34], input, west, M6, 119.184
   feed_a_desc[33], input, west, M4, 119.916
   feed_a_desc[32], input, west, M6, 120.656
   feed_a_desc[31], input, west, M4, 121.356
   feed_a_desc[30], input, west, M6, 122.064
   feed_a_desc[29], input, west, M4, 122.844
   feed_a_desc[28], input, west, M6, 123.536
   feed_a_desc[27], input, west, M4, 124.284
   feed_a_desc[26], input, west, M6, 125.008
   feed_a_desc[25], input, west, M4, 125.724
   feed_a_desc[24], input, west, M6, 126.480
   feed_a_desc[23], input, west, M4, 127.212
   feed_a_desc[22], input, west, M6, 127.952
   feed_a_desc[21], input, west, M4, 128.652
   feed_a_desc[20], input, west, M6, 129.360
   feed_a_desc[19], input, west, M4, 130.092
   feed_a_desc[18], input, west, M6, 130.832
   feed_a_desc[17], input, west, M4, 131.580
   feed_a_desc[16], input, west, M6, 132.304
   feed_a_desc[15], input, west, M4, 133.020
   feed_a_desc[14], input, west, M6, 133.776
   feed_a_desc[13], input, west, M4, 134.460
   feed_a_desc[12], input, west, M6, 135.184
   feed_a_desc[11], input, west, M4, 135.948
   feed_a_desc[10], input, west, M6, 136.656
   feed_a_desc[9], input, west, M4, 137.388
   feed_a_desc[8], input, west, M6, 138.128
   feed_a_desc[7], input, west, M4, 138.828
   feed_a_desc[6], input, west, M6, 139.600
   feed_a_desc[5], input, west, M4, 140.316
   feed_a_desc[4], input, west, M6, 141.008
   feed_a_desc[3], input, west, M4, 141.756
   feed_a_desc[2], input, west, M6, 142.480
   feed_a_desc[1], input, west, M4, 143.196
   feed_a_desc[0], input, west, M6, 143.952
   scan_in[0], input, south, M5, 2.748
   scan_out[0], output, south, M5, 3.852
   scan_in[1], input, south, M5, 5.004
   scan_out[1], output, south, M5, 6.156
   scan_in[2], input, south, M5, 7.308
   scan_out[2], output, south, M5, 8.460
   scan_in[3], input, south, M5, 9.564
   scan_out[3], output, south, M5, 10.716
   scan_in[4], input, south, M5, 11.868
   scan_out[4], output, south, M5, 13.020
   scan_in[5], input, south, M5, 14.124
   scan_out[5], output, south, M5, 15.276
   scan_in[6], input, south, M5, 16.428
   scan_out[6], output, south, M5, 17.580
   scan_in[15], input, south, M5, 56.556
   scan_out[15], output, south, M5, 58.476
   ref_rst_n, input, south, M5, 60.396
   clk_ref, input, south, M5, 62.316
   scan_en, input, south, M5, 64.236
   test_mode, input, south, M5, 66.156
   core_rst_n, input, south, M5, 68.076
   clk_core, input, south, M5, 69.516
   scan_in[7], input, south, M5, 110.316
   scan_out[7], output, south, M5, 112.044
   scan_in[8], input, south, M5, 113.772
   scan_out[8], output, south, M5, 115.452
   scan_in[9], input, south, M5, 117.180
   scan_out[9], output, south, M5, 118.908
   scan_in[10], input, south, M5, 120.636
   scan_out[10], output, south, M5, 122.316
   scan_in[11], input, south, M5, 124.044
   scan_out[11], output, south, M5, 125.772
   scan_in[12], input, south, M5, 127.452
   scan_out[12], output, south, M5, 129.180
   scan_in[13], input, south, M5, 130.908
   scan_out[13], output, south, M5, 132.588
   scan_in[14], input, south, M5, 134.316
   scan_out[14], output, south, M5, 136.044
   egr_desc[0], output, east, M4, 48.588
   egr_desc[1], output, east, M6, 49.360
   egr_desc[2], output, east, M4, 50.172
   egr_desc[3], output, east, M6, 50.960
   egr_desc[4], output, east, M4, 51.804
   egr_desc[5], output, east, M6, 52.624
   egr_desc[6], output, east, M4, 53.436
   egr_desc[7], output, east, M6, 54.224
   egr_desc[8], output, east, M4, 55.020
   egr_desc[9], output, east, M6, 55.824
   egr_desc[10], output, east, M4, 56.652
   egr_desc[11], output, east, M6, 57.424
   egr_desc[12], output, east, M4, 58.284
   egr_desc[13], output, east, M6, 59.088
   egr_desc[14], output, east, M4, 59.868
   egr_desc[15], output, east, M6, 60.688
   egr_desc[16], output, east, M4, 61.500
   egr_desc[17], output, east, M6, 62.288
   egr_desc[18], output, east, M4, 63.132
   egr_desc[19], output, east, M6, 63.888
   egr_desc[20], output, east, M4, 64.716
   egr_desc[21], output, east, M6, 65.552
   egr_desc[22], output, east, M4, 66.348
   egr_desc[23], output, east, M6, 67.152
   egr_desc[24], output, east, M4, 67.980
   egr_desc[25], output, east, M6, 68.752
   egr_desc[26], output, east, M4, 69.564
   egr_desc[27], output, east, M6, 70.352
   egr_desc[28], output, east, M4, 71.196
   egr_desc[29], output, east, M6, 72.016
   egr_desc[30], output, east, M4, 72.780
   egr_desc[31], output, east, M6, 73.616
   egr_desc[32], output, east, M4, 74.412
   egr_desc[33], output, east, M6, 75.216
   egr_desc[34], output, east, M4, 76.044
   egr_desc[35], output, east, M6, 76.816
   egr_desc[36], output, east, M4, 77.628
   egr_desc[37], output, east, M6, 78.480
   egr_desc[38], output, east, M4, 79.260
   egr_desc[39], output, east, M6, 80.080
   egr_desc[40], output, east, M4, 80.892
   egr_desc[41], output, east, M6, 81.680
   egr_desc[42], output, east, M4, 82.476
   egr_desc[43], output, east, M6, 83.280
   egr_desc[44], output, east, M4, 84.108
   egr_desc[45], output, east, M6, 84.944
   egr_desc[46], output, east, M4, 85.740
   egr_desc[47], output, east, M6, 86.544
   egr_desc[48], output, east, M4, 87.324
   egr_desc[49], output, east, M6, 88.144
   egr_desc[50], output, east, M4, 88.956
   egr_desc[51], output, east, M6, 89.744
   egr_desc[52], output, east, M4, 90.588
   egr_desc[53], output, east, M6, 91.408
   egr_desc[54], output, east, M4, 92.172
   egr_desc[55], output, east, M6, 93.008
   egr_desc[56], output, east, M4, 93.804
   egr_desc[57], output, east, M6, 94.608
   egr_desc[58], output, east, M4, 95.436
   egr_desc[59], output, east, M6, 96.208
   egr_desc[60], output, east, M4, 97.020
   egr_desc[61], output, east, M6, 97.872
   egr_desc[62], output, east, M4, 98.652
   egr_desc[63], output, east, M6, 99.472
   egr_desc[64], output, east, M4, 100.284
   egr_desc[65], output, east, M6, 101.072
   egr_inv[0], output, east, M4, 101.868
   egr_inv[1], output, east, M6, 102.672
   egr_inv[2], output, east, M4, 103.500
   egr_inv[3], output, east, M6, 104.336
   egr_inv[4], output, east, M4, 105.132
   egr_inv[5], output, east, M6, 105.936
   egr_inv[6], output, east, M4, 106.716
   egr_inv[7], output, east, M6, 107.536
   egr_inv[8], output, east, M4, 108.348
   egr_inv[9], output, east, M6, 109.136
   egr_inv[10], output, east, M4, 109.980
   egr_inv[11], output, east, M6, 110.800
   egr_inv[12], output, east, M4, 111.564
   egr_inv[13], output, east, M6, 112.400
   egr_inv[14], output, east, M4, 113.196
   egr_inv[15], output, east, M6, 114.000
   egr_inv[16], output, east, M4, 114.828
   egr_inv[17], output, east, M6, 115.600
   egr_inv[18], output, east, M4, 116.412
   egr_inv[19], output, east, M6, 117.264
   egr_inv[20], output, east, M4, 118.044
   egr_inv[21], output, east, M6, 118.864
   egr_inv[22], output, east, M4, 119.676
   egr_inv[23], output, east, M6, 120.464
   egr_inv[24], output, east, M4, 121.260
   egr_inv[25], output, east, M6, 122.064
   egr_inv[26], output, east, M4, 122.892
   egr_inv[27], output, east, M6, 123.728
   egr_inv[28], output, east, M4, 124.524
   egr_inv[29], output, east, M6, 125.328
   egr_inv[30], output, east, M4, 126.108
   egr_inv[31], output, east, M6, 126.928
   egr_inv[32], output, east, M4, 127.740
   egr_inv[33], output, east, M6, 128.528
   egr_inv[34], output, east, M4, 129.372
   egr_inv[35], output, east, M6, 130.192
   egr_inv[36], output, east, M4, 130.956
   egr_inv[37], output, east, M6, 131.792
   egr_inv[38], output, east, M4, 132.588
   egr_inv[39], output, east, M6, 133.392
   egr_inv[40], output, east, M4, 134.220
   egr_inv[41], output, east, M6, 134.992
   egr_inv[42], output, east, M4, 135.804
   egr_inv[43], output, east, M6, 136.656
   egr_inv[44], output, east, M4, 137.436
   egr_inv[45], output, east, M6, 138.256
   egr_inv[46], output, east, M4, 139.068
   egr_inv[47], output, east, M6, 139.856
   egr_inv[48], output, east, M4, 140.652
   egr_inv[49], output, east, M6, 141.456
   egr_inv[50], output, east, M4, 142.284
   egr_inv[51], output, east, M6, 143.120
   egr_inv[52], output, east, M4, 143.916

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - pin
     - kind
     - behaviour
   * - ``clk_core``
     - clock, 1.0 GHz
     - every register but the timebase toggle and its reset synchronizer
   * - ``clk_ref``
     - clock, 156.25 MHz (6.4 ns), asynchronous to ``clk_core``
     - the timebase toggle flop and its reset synchronizer only
   * - ``core_rst_n``
     - reset, active low
     - asserts at once, releases two ``clk_core`` edges after the pin rises
   * - ``ref_rst_n``
     - reset, active low
     - asserts at once, releases two ``clk_ref`` edges after the pin rises
   * - ``test_mode``
     - static
     - passes both resets straight through and opens every clock gate

The ready outputs fall as ``core_rst_n`` falls. After its release the stale
bitmap is cleared for 32 cycles with ready held low: counting ``clk_core``
edges from the first one after the pin rises, the synchronizer releases at
edge 2, the clear takes edges 3 to 34, ready is high after edge 35 and the
first transfer can take place at edge 36 (specification, Core reset).
``ref_rst_n`` only stops the timeout ticks (specification, Reference reset).
Neither reset needs to be timed against a clock at the pins. In functional
mode each has a bound of 1.0 ns from the pin and no hold check. The
assertion reaches the ready outputs and the synchronous resets through
the synchronizers' clear pins, so a timer must have clear arcs enabled to
see it (OpenSTA: ``sta_preset_clear_arcs_enabled``), and the Liberty views
carry the arcs from ``core_rst_n`` to both ready outputs. On release 1.2's
A0 at SS ``core_rst_n`` reaches ``feed_b_ready`` in 459 ps, within the 500
ps that the bound leaves after the output delay, and the lane registers'
synchronous resets in 800 ps (``make reset-paths``).

Port budgets
------------

Every budget counts from the mean arrival of the clock at the block's own
registers, not from the clock pin. The constraints name one register as the
reference (``set_input_delay -reference_pin``), so the top must time the
block with its clock tree propagated. Outputs drive 10 fF and inputs are
taken as driven by a BUFx2_ASAP7_75t_R.

.. list-table::
   :header-rows: 1

   * - mode
     - pins
     - clock
     - input delay, max / min (ps)
     - output delay, max / min (ps)
   * - functional
     - ``feed_a_*``, ``feed_b_*``, ``scan_en``, ``scan_in[0]`` to ``[14]``
     - ``clk_core``
     - 450 / 0
     -
   * - functional
     - ``feed_a_ready``, ``feed_b_ready``, ``egr_desc``, ``egr_inv``,
       ``scan_out[0]`` to ``[14]``
     - ``clk_core``
     -
     - 500 / 0
   * - functional
     - ``scan_in[15]`` / ``scan_out[15]``
     - ``clk_ref``
     - 450 / 0
     - 500 / 0
   * - shift
     - every input but ``scan_en``, ``test_mode`` and the two resets, and
       every output
     - ``clk_core`` (``clk_ref`` for chain 15), 10 ns
     - 3,000 / 0
     - 3,000 / 0

In functional mode ``test_mode`` is held low. In shift mode ``scan_en``,
``test_mode``, ``core_rst_n`` and ``ref_rst_n`` are held high and both
clocks run at 10 ns. The tester must therefore keep both resets high
while ``scan_en`` is high. A0's constraints
take 5 ps of hold uncertainty and a 160 ps transition limit, B0's 10 ps and
110 ps. Both take 30 ps of setup uncertainty and 5% on-chip variation, 10%
on the SRAMs.

Supplies
--------

VDD and VSS are the block's supply pins: 13 straps of each on M7, 0.544 um
wide, running the full height of the die at a pitch of 10.8 um, the first
VSS at x = 3.888 um and the first VDD at x = 4.624 um. Sign-off judges the
static drop with every strap held at the supply and the SRAMs drawing the
specification's powers (fakeram_256x64 2.0 mW, fakeram7_128x64 1.4 mW,
fakeregfile_32x46 0.5 mW), against 3% of the supply. The top must therefore
feed every strap, and its own drop down to M7 comes on top of the block's.
Sign-off run 3 measured 2.05% on VDD and 1.99% on VSS, worst at the
register files of the stale bitmap, and 91.6 mW at TT on the workload.
B0 keeps A0's grid.
These figures rest on the SRAMs' typical-only views and are estimates.

Scan
----

The block holds 16 chains of SDFHx flops stitched by location. Chains 0 to
14 hold the 8,574 ``clk_core`` flops of release 1.2, 571 or 572 each, and
chain 15 holds the ``clk_ref`` toggle flop alone. Each flop passes its
value on through QN, so a chain inverts once per flop: the chains of 571
flops and chain 15 deliver the shifted pattern inverted, those of 572 as
it went in.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
     - output
   * - 0, 2, 5, 7, 10, 12
     - 571 each
     - ``clk_core``
     - inverted
   * - 1, 3, 4, 6, 8, 9, 11, 13, 14
     - 572 each
     - ``clk_core``
     - as shifted in
   * - 15
     - 1
     - ``clk_ref``
     - inverted

Shift with ``scan_en``, ``test_mode`` and both resets high. ``test_mode``
must stay high for the whole test, since it opens the clock gates and
passes both resets straight to their flops, and low in operation.
``make scan-shift`` proves every chain on the final netlist. With two
instances the top has 32 chains, or may join each pair.

Views
-----

``make views`` builds the hand-off views of A0 and of B0 into
build/views/a0 and build/views/b0 (``make views-a0`` or ``views-b0`` for
one). None is committed.

.. list-table::
   :header-rows: 1

   * - file
     - view
   * - gau.gds
     - layout, the flow's stream of the final database
   * - gau.lef
     - abstract, from write_abstract_lef with occupied layers bloated
   * - gau_SS.lib, gau_TT.lib, gau_FF.lib
     - timing models of the functional mode, one OpenROAD session per
       corner, from the constraints without their driving cells, which
       write_timing_model would count into every arc
   * - gau.v
     - final netlist
   * - gau_SS.spef, gau_TT.spef, gau_FF.spef
     - parasitics; ASAP7 has one set of extraction rules, so the three are
       the same extraction
   * - gau_func.sdc, gau_shift.sdc
     - the constraints of each mode as the block reads them, with the port
       budgets resolved against its own registers
   * - gau_pins.csv
     - the pin table above

The SRAMs have typical views only, so every arc of the Liberty views that
passes through an SRAM is an estimate at SS and FF. For release 1.2
``make views-a0`` and ``make views-b0`` built both sets from the final
databases of one build folder. B0's pin table and LEF are byte for byte
A0's, and A0's are those of release 1.1.
