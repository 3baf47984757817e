# Area redesign and the receive path

The transmit-only image packed to 77,099 COMB cells (92%) at 63e0abb, and the receive path still had to go in. The plan now asks for the whole image in at most 71,000 cells (85% of 83,640). We set a budget per unit (`doc/area_plan.rst`), redesigned the units that came out at about twice their estimates, built the receive path, and packed and routed the image with every unit.

## Units out of context

Every figure is from `scripts/ooc.sh UNIT FREQ OUT SEED <files>` (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context --placer heap`), at 83 MHz for clk_core units and 167 MHz for clk_tx and rx_clk units. COMB counts a CCU2C as two cells. Fmax is nextpnr's figure after routing, seeds 1 and 2. "Before" is the unit at fb8d120.

| Unit | Budget | Before | After | Commit | Fmax after |
|---|---|---|---|---|---|
| modifier engine, first pass (header buffer in the configuration EBR, no write-back queue) | 3,200 | 4,764 | 4,322 | 09f8ee3 | 92.84 / 88.61 MHz |
| modifier engine, lane-serial | 3,200 | 4,764 | 4,231 | 575b49d | 86.40 / 88.17 MHz |
| stream scheduler, tournament tree | 1,500 | 2,467 | 1,847 | e3550c3 | 87.37 / 87.45 MHz |
| stream scheduler, shared horizon chain and grouped drained bits | 1,500 | 1,847 | 1,465 | 66975c2 | 92.8 / 95.7 MHz |
| time base | 1,500 | 2,714 | 1,985 | 813d02a | clk_tx 189.29 / 190.44, clk_core 220.80 / 204.25 MHz |
| receive MAC and FIFO, FIFO in distributed RAM | 350 | | 537 | 416fc91 | rx_clk 214.32 / 211.10 MHz |
| receive MAC and FIFO, FIFO in one EBR | 350 | 537 | 217 | 9adaaec | rx_clk 205.89, clk_core 199.88 MHz (seed 1) |
| signature checker | 500 | | 330 | 416fc91 | 170.88 / 170.50 MHz |
| counter unit, first design | 450 | | 1,205 | 7211a44 | 86.64 / 86.75 MHz |
| counter unit, second design | 450 | 1,205 | 986 | f48370a | 108.33 / 107.70 MHz |
| host bridge (fabric flops in place of its I/O cells) | | | | 09eb113 | usb_clk 101.63, clk_core 303.95 MHz (seed 1) |

- The engine was cut twice with two different structures. The first pass moved state out of distributed RAM and dropped the write-back queue, but kept the parallel field paths. The second is lane-serial, with one 32-bit lane adder shared by the fields. Both land near 4,250 cells, because the random unit must draw one 32-bit digit a cycle to fit the 22 draws of a 64-byte frame in 40 cycles (about 770 cells on 8 multipliers), and the host access, RAM-port muxing and output stage take about 720. The lane-serial engine was kept because the first pass took 46 and 43 cycles on two cases built against the budget (lists at odd addresses and the 22-draw frame), while the lane-serial engine takes at most 37 of 40.
- The scheduler's first rebuild replaced the binary heap by a tournament tree with one comparator and one 80-bit carry chain, and bounded the heap build at 1,502 core cycles under host reads (the unit testbench measures 1,482 with and without back-to-back reads). The second pass shared the horizon compares on one chain and wrote the drained bits 16 at a time, which met the budget.
- The time base keeps only the low 17 bits of C counting each cycle, forms the epoch table in digit rings on one 4-bit adder and crosses 18 bits of C in Gray code. Its loop steering, about 960 cells, is what keeps it above 1,500.
- The receive counter unit's floor is its control, addressing and event handling, about 450 cells before any counter logic, so its second design stayed at 986.

## Whole image

`make pack` at each step (yosys `synth_ecp5 -nowidelut`, then `nextpnr-ecp5 --pack-only`).

| Commit | Tree | COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| 63e0abb | transmit path only, as landed before | 77,099 (92%) | 55,715 | 168 | 80 |
| 7211a44 | receive path in every slice, units not yet redesigned | 94,354 (112%) | 70,598 | 192 | 80 |
| f48370a | first engine pass, tree scheduler, receive FIFO in EBR, second counter unit | 81,335 (97%) | 69,916 | 200 | 80 |
| 575b49d | also the time base and the lane-serial engine | 79,900 (95%) | 65,852 | 200 | 80 |
| 66975c2 | also the scheduler's second pass | 76,856 (91%) | 65,988 | 200 | 80 |
| 4529b56 | also the frame stage writing 16-bit halves | 75,225 (89%) | 65,356 | 200 | 80 |
| 2b8f749 | also the engine's third pass and its fix of three-lane list entries | 74,118 (88%) | 65,300 | 200 | 80 |

The 575b49d, 66975c2 and 4529b56 figures are the utilisation lines of the `make pnr` runs below, and the 2b8f749 figure is from `make pack` in `.ci/run`. The limit of 71,000 cells is not met. Three structural passes on the engine, two on the scheduler and the counter unit and one on the time base and the frame stage left the image 3,118 cells above it. The engine is the largest cost (8 x 4,095), and what limits it is given above and in the specification's section on the engine's resources.

The 7211a44 figure is from a snapshot taken a few minutes before that commit, with an earlier state of the first counter unit.

## Place and route

`make pnr hold picture bit` was started from clean clones, with the static placer, seed 1 and router1, as the flow is committed. None of the runs placed the image.

| Commit | COMB | FF | Run | Result |
|---|---|---|---|---|
| 575b49d | 79,900 (95%) | 65,852 | static, seed 1 | strict legalisation of 97,343 cells had not finished after 34 minutes; stopped |
| 66975c2 | 76,856 (91%) | 65,988 | static, seed 1 | strict legalisation of 94,793 cells had not finished after about 60 minutes; stopped |
| 4529b56 | 75,225 (89%) | 65,356 | static, seed 1 | strict legalisation of 93,819 cells had not finished after 115 minutes; stopped at hand-over |
| 4529b56 | 75,225 (89%) | 65,356 | static, seed 2 (`make pnr SEED=2`) | strict legalisation had not finished after 75 minutes; stopped at hand-over |
| 4529b56 | 75,225 (89%) | 65,356 | heap (`make pnr PLACER=heap`) | `Unable to find legal placement for cell 'g_port[5].u_slice.u_scheduler.base_due_TRELLIS_FF_Q_52' of type 'TRELLIS_FF' after 10001 attempts` |
| 4529b56 | 75,225 (89%) | 65,356 | heap without the attempt limit (`PLACER_OPTIONS="--placer-heap-cell-placement-timeout 0"`) | still in the analytical placer when the work was handed over |

```
Info: 	          TRELLIS_FF:   65356/  83640    78%
Info: 	        TRELLIS_COMB:   75225/  83640    89%
Info: 	              DP16KD:     200/    208    96%
Info: Strict legalising 537 cells...
Info: HPWL after legalise: 681131.312500 (delta: 241826.875000)
Info: Strict legalising 93819 cells...
```

The block RAMs and multipliers legalise at once. The logic does not. The transmit-only image of 63e0abb had 77,099 COMB cells (92%) but 55,715 flops, and the static placer legalised it in well under the 18 to 35 minutes of its whole placement. With the receive path the image has 10,000 more flops (the counter unit alone holds 1,142 a port, the engine 3,048). The static placer's legaliser rips up and retries cells whose slice has no room for their clock, reset and enable, and the likely cause is that it finds too few slices with room for these flops at 78%. The heap placer's own legaliser stopped on a flop, which points the same way. The next fixes are fewer flops: the counter unit's per-port counters and snapshot copy in distributed RAM (about 600 flops a port for about 90 cells), and the engine's wide holding registers.

To test the cause we placed a variant of aba70cb in which the counter unit of every port is replaced by a stub that answers the bus and takes every event, which takes out 9,600 flops and 7,800 COMB cells (`make pnr` on a scratch tree, static placer, seed 1). It packed to 66,279 COMB cells (79%) and 55,684 flops (66%), and its legalisation finished within minutes. The placer's estimate after placement was:

```
Info: Max frequency for clock '$glbnet$clk_tx': 79.13 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$clk_core': 60.77 MHz (FAIL at 62.50 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN': 70.27 MHz (FAIL at 125.00 MHz)
Info: Max frequency for clock '$glbnet$rgmii_rxc[5]$TRELLIS_IO_IN': 111.41 MHz (FAIL at 125.00 MHz)
```

The receive clocks, which met 206 MHz out of context, are estimated at 70 to 111 MHz in the device. The placer's estimate names no path, so which receive paths are long is not known yet. 

Router1 then routed the variant completely in 2,824 s:

```
$glbnet$clk_core: 70.18 MHz against 62.50 MHz, PASS
$glbnet$clk_tx: 92.71 MHz against 125.00 MHz, FAIL
$glbnet$rgmii_rxc[0]$TRELLIS_IO_IN: 73.80 MHz against 125.00 MHz, FAIL
$glbnet$rgmii_rxc[5]$TRELLIS_IO_IN: 104.88 MHz against 125.00 MHz, FAIL
$glbnet$usb_clk$TRELLIS_IO_IN: 78.33 MHz against 60.00 MHz, PASS
```

- Every receive clock misses (73.80 to 104.88 MHz). The path of port 0 runs from `u_rx_mac.stamp_gray` through a chain of 16 LUTs, one a bit, into `stamp`: the MAC decodes the Gray copy of `C` in one cycle as a ripple of XORs. The fix is the decode over two cycles or as a prefix XOR, as the time base does for `C`, and it is not built.
- clk_tx runs from the MAC's load flag registers of port 2 through the flush logic to the clock enable of the commit queue's read pointer, 8.88 of 10.79 ns in routing across 16 columns.
- clk_core meets with 12% to spare. Its path runs from a slice's registered bus address through the window decode into the registered select of the receive unit.
- The variant is not the product, since its counter units count nothing. Hold was not checked on it and no bitstream was packed.


No clock, hold or bus-skew figure exists for the image itself, and no bitstream. The placement picture in `runs/` is still that of 37c08b7. The pipelining that the last routes asked for is built: the time base retimes its own resets, the MAC registers its load decision a cycle ahead with a register after the ring, the slice registers one select per unit, and the bridge's pins sit in their I/O cells. None of it has been timed in place.

## Not met or not checked

- The whole image is 74,118 COMB cells (88%) against 71,000 (85%).
- The image was not placed, so no clock, hold, skew or bitstream result exists for it.
- The engine misses 83 MHz out of context on seed 3 (82.43 MHz); seeds 1 and 2 pass.
- The receive MAC and FIFO, and the bridge, were timed out of context on seed 1 only.
- The time base's one-second retake at the top level ran on 407c496, before the time base was reworked, and was not repeated.
