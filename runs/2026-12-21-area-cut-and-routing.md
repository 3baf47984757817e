# Area cut and second full-device route

The first full-device run packed 98% of the logic cells and did not route. We cut the four largest units, put the broadcasts from the centre into registers in each slice, and placed and routed the smaller image again. This record gives the figures of every run that decided something.

## Units out of context

Each unit was run with `scripts/ooc.sh UNIT FREQ OUT SEED rtl/*.sv` (yosys `synth_ecp5 -nowidelut`, nextpnr `--out-of-context --placer heap`) at a third above its clock. Fmax is nextpnr's figure after routing. The time base row is for the tree of the integration commit, the other rows for the commits that cut the units (0d2d213, ce35197, 66ea688).

| Unit | Target | COMB before | COMB after | FF after | Fmax after, seed 1 / seed 2 |
|---|---|---|---|---|---|
| modifier_engine | 83 MHz | 4,875 | 4,764 | 3,647 | 87.50 / 89.57 MHz |
| stream_scheduler | 83 MHz | 2,979 | 2,467 | 898 | 93.25 / 91.16 MHz |
| time_base | 167 MHz (both clocks) | 4,150 | 2,718 | 4,686 | clk_tx 190.37 / 181.92 MHz, clk_core 228.57 / 267.59 MHz |
| frame_stage | 83 MHz | 1,196 | 1,054 | 726 | 134.54 / 135.81 MHz |
| rgmii_tx_mac | 167 MHz | 350 | 339 | 303 | 175.01 / 174.19 MHz |

- The engine gained little. Its worst budget case already takes 36 of the 37 core cycles allowed for headers of 42 bytes, so a shared lane datapath or a slower multiplier (39 to 45 cycles when tried) does not fit the frame time. Its cells are spread over the lane pipeline (about 930), the random unit (about 800), distributed RAM (about 660), the descriptor fetch (about 450) and the host bus (about 350).
- The scheduler keeps the head as node 1 of the heap in its table RAM, so every node moves through one sift path. A pop and reinsert now takes 22 cycles instead of 21 and a release follows the last by at most 28, nine ahead of the engine.
- The time base works out its per-pulse and per-window arithmetic bit-serially, in 134 and 115 transmit cycles, and shares one fraction accumulator among its phase counters. With the counter of `C + 1` added for the slices it is 2,718 cells.
- The frame stage shares one carry chain between the IPv4 and L4 sums. Its cell count moves by about 40 with the order of equivalent statements, so the gain is about 100 cells.

## Broadcasts and resets

The estimate after the first placement was 37 MHz for clk_core. The core copy of `C`, the epoch entries, the start word and the register bus left the centre and met adders and decoders in the same cycle in all eight slices, and one net from the reset controller drove the reset of 15,287 flops. Each slice now registers these inputs before any logic, retimes the release of its resets through two flops of its own, and registers `C + 1` from the time base as its transmit copy of `C` (review finding UB-4). The copies are marked `keep`, because synthesis would otherwise merge the eight identical register sets into one.

## Whole image

`make pack` at each step. COMB counts a CCU2C as two cells.

| Tree | COMB | FF | DP16KD | MULT18X18D |
|---|---|---|---|---|
| 368da03, before the cut | 81,714 (97%) | 55,506 | 168 | 80 |
| unit cuts only, before the slice registers | 74,412 (88%) | 50,838 | 168 | 80 |
| integration commit | 76,223 (91%) | 54,307 | 168 | 80 |

The slice registers cost 2,008 cells and 2,931 flops: the same tree without `keep` packs to 74,215 cells and 51,376 flops, because synthesis then merges the eight register sets and shares the decoders and adders behind them.

## Floorplan

`scripts/floorplan.py` is a pre-place script that puts each pair of slices in the quadrant of the device that holds its transmit pins. It did not give a placement.

| Placer | Netlist | Result |
|---|---|---|
| static | 368da03, 97% | strict legalisation of 88,264 cells had not finished after 32 minutes, where it takes under a minute without regions; stopped |
| heap | 368da03, 97% | no legal location for a carry cell that the packer adds and names itself, so it was outside the regions |
| heap | unit cuts, 88% | the same |
| heap | with the slice registers, 91%, packer cells following their neighbours | no legal location for a fabric cell of port 1 after 19,179,145 attempts |

The static placer's legaliser scans every BEL of a cell's region for each cell, so regions are not usable with it at this size. The heap placer needs more room in each quadrant than 86% of its cells. `make pnr` therefore runs without the floorplan, and the script stays as an option for the heap placer (`make pnr PLACER=heap FLOORPLAN=scripts/floorplan.py`).

## Routing at 88%

The netlist with the unit cuts only was placed with the static placer (seed 1, 18 minutes of annealing) and routed with router2 on three threads. The estimate after placement was clk_tx 72.67 MHz and clk_core 41.44 MHz.

| Router2 iteration | 1 | 2 | 3 | 4 | 5 | 6 | 7 | 8 | 9 | 10 | 12 | 14 | 16 |
|---|---|---|---|---|---|---|---|---|---|---|---|---|---|
| Overuse | 134,240 | 79,902 | 53,441 | 39,552 | 32,375 | 28,014 | 25,668 | 24,088 | 22,706 | 22,219 | 23,251 | 24,912 | 28,950 |

The overuse fell to a sixth in ten iterations and then rose again, as it did at 97%, so the run was stopped.

## Routing at 91%

The netlist of commit 3f3aa98 packs to 76,223 cells. It was placed four ways side by side, each routed with router2 on three or four threads. Every run was stopped once its overuse had risen for several iterations.

| Run | Placer | Estimate after placement, clk_tx / clk_core | Lowest overuse (iteration) | Last overuse (iteration) |
|---|---|---|---|---|
| `make pnr`, seed 1 | static | 62.46 / 48.61 MHz | 24,632 (10) | 49,004 (19) |
| seed 2 | static | 71.29 / 51.64 MHz | 28,280 (10) | 32,516 (13) |
| seed 1 | heap | 69.93 / 51.09 MHz | 56,795 (6) | 61,135 (8) |
| seed 1, `--no-tmdriv` | static, not timing-driven | 52.26 / 39.73 MHz | 25,021 (8) | 44,713 (16) |

Router2's congestion maps (`--router2-heatmap`) show the overuse spread over the whole device rather than at the RAM and multiplier rows, mostly on the short V02 and H02 wires and the tile-local wires. The run without timing weights diverges too, so the cause is the density and not the timing costs. The slice registers raised the clk_core estimate from 41.4 to 48.6 to 51.6 MHz.

## Placement of commit e4567a0

Commit e4567a0 carries `C` to the MACs through three registers per slice and registers each slice's bus answer. It packs to 76,205 cells and 55,355 flops. The static placer (seed 1, `--no-route`, 1,070 s of annealing) estimated clk_tx at 85.17 MHz and clk_core at 53.85 MHz, up from 62.46 and 48.61 MHz for the same seed at 3f3aa98, so the single register between the time base and the far MACs had been the limit of clk_tx.

The routed placement of the next section was drawn by `scripts/placement_picture.py` with one pixel block per tile in the colour of the unit that owns most of its named cells. Each slice lay in one piece. Ports 0, 2 and 3 sat by their banks on the left and ports 5 and 7 on the right, while port 1 lay in the upper middle, away from its pins in bank 7, port 4 in the middle of the right half and port 6 in the lower middle. The picture kept in `2026-12-21-placement.png` is now that of a later route, described with it.

## First complete route

Router1 routed the placement of 3f3aa98 (static placer, seed 1, the placement of `make pnr`) completely in 4,936 s, after 985,826 iterations and 332,390 rip-ups. Router1 was given the placement written by a `--no-route` run (`--json placed.json --no-place --router router1`). In that reload the clock constraints of the LPF were not applied, so the router worked against nextpnr's default target of 12 MHz and was not timing-driven for the real clocks, although the placement was. The figures below are nextpnr's achieved frequencies after routing.

| Clock | Required | Achieved |
|---|---|---|
| clk_tx | 125 MHz | 74.70 MHz, fail |
| clk_core | 62.5 MHz | 61.23 MHz, fail |
| usb_clk | 60 MHz | 98.48 MHz |
| rgmii_rxc[0..7] | 125 MHz | 234.14 to 272.33 MHz (reset synchronizers only, the receive MAC is not built) |

The limiting paths:

```
clk_tx:   g_port[5].u_slice.u_tx.u_mac ... pointer_next (107,12) -> u_ring.words.0.0.ADB12 (64,70)
          routing 5.53 ns of 13.39 ns; 2.52 ns logic, 10.86 ns routing
clk_core: u_time_base.gray_core (100,35) -> 16 LUTs of the Gray decode -> g_port[3].u_slice.cycle_core (45,72)
          routing 4.84 ns on the last net; 3.16 ns logic, 13.17 ns routing, 16.33 ns
```

- The MAC of port 5 sits by its pins in the upper right, and the placer put its ring EBR 58 rows lower in the middle of the device, so the ring address crosses half the chip. The ring's read address needs a register stage by the EBR, or the ring needs a region by its MAC.
- The time base decodes the core copy of `C` without a register. The decode is written as a five-level suffix XOR, but synthesis maps it to a chain of 16 LUTs, and the decoded bus then runs to the far slices' input registers in the same cycle. The decoded copy needs a register of its own in the time base.
- nextpnr 0.11 reports no hold analysis, so hold is not checked by this run.
- The largest delays that nextpnr reports between domains are 1.44 ns from clk_core to clk_tx, 2.96 ns from clk_tx to clk_core and 1.59 ns from usb_clk to clk_core. `scripts/cdc_check.py --routed` on this route's report finds the bit-to-bit skew of the 29 synchronized buses at most 0.975 ns (the ring pointer of port 5), against the bound of one 8 ns source period.

## Bitstream

The routed netlist was read back (`--no-place --no-route --textcfg`) and `ecppack --compress` packed it into a bitstream of 1,894,010 bytes, which is not committed. nextpnr warned once: "Trellis limitation: DRIVE can only be set on 3V3 IO pins", so the `DRIVE=8` of the LPF is not applied to the RGMII outputs on the 2.5 V banks.

## Not checked

- The route of commit e4567a0 did not finish. Router1 on its saved placement still had 21,833 arcs in its queue after 4,846 s and 1,015,000 iterations, where the route of 3f3aa98 had 446 left after 4,818 s. The gain of its three C registers and its bus answer registers is therefore shown by the placement estimate only.
- The route above was not timing-driven for the real clocks, hold was not analysed, and `make pnr` itself (placement and router1 in one run) has not been run to the end.
- Seeds 2 to 4 were not routed with router1.
