# First full-device place and route

The first whole image that fits the device was placed and routed at commit b19cd2e: eight transmit slices at full size, the time base with its steering, the bridge, the fabric and PHY management, without the receive path. It fits with 2% of the logic cells to spare, and it misses timing by a wide margin in both the transmit and the core domain.

## Commands

```
make synth
nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf constraints/tgen.lpf --json tgen_top.json \
  --placer static --router ROUTER --seed SEED --report report.json --detailed-timing-report
```

No allow-fail or allow-unconstrained option was given. The clocks come from the LPF's FREQUENCY lines for `clk_25m`, `usb_clk` and the eight `rgmii_rxc`, and nextpnr derives clk_tx, clk_txc and clk_core through the PLL.

## Utilization

From the packer, seed 1. Synthesis took 367 s.

| Resource | Used | Available | |
|---|---|---|---|
| TRELLIS_COMB | 82,769 | 83,640 | 98% |
| TRELLIS_FF | 55,573 | 83,640 | 66% |
| TRELLIS_RAMW | 1,480 | 10,455 | 14% |
| DP16KD | 168 | 208 | 80% |
| MULT18X18D | 80 | 156 | 51% |
| TRELLIS_IO | 143 | 365 | 39% |
| IOLOGIC | 48 | 224 | 21% |
| DCCA | 12 | 56 | 21% |
| EHXPLLL | 1 | 4 | 25% |

## Placement

The static placer took 1,132 s of annealing after its analytic phase, about 26 minutes in all. A run with `--no-route` on the same seed gave the same placement, and `scripts/placement_picture.py` drew it with one pixel block per tile in the colour of the unit that owns most of its named cells. The picture in this folder now shows the later placement of `2026-12-21-timing-driven-routes.md`, drawn the same way.

Nothing is constrained to a region, and the slices do not sit by their banks. Port 4, whose pins are in bank 2 on the right, lies in the middle of the left half, and port 2, whose pins are in bank 6 on the lower left, lies in the upper left. The time base and the bridge share the upper right with port 5.

nextpnr's estimate after placement:

| Clock | Target | Estimate after placement |
|---|---|---|
| clk_tx | 125 MHz | 79.66 MHz, fail |
| clk_core | 62.5 MHz | 37.10 MHz, fail |
| usb_clk | 60 MHz | 97.58 MHz |
| rgmii_rxc[0..7] | 125 MHz | 215.75 to 362.45 MHz |

The units met these clocks alone with 9% (engine) to 60% margin, so the loss comes from the full device: 98% of the cells placed at once, slices spread away from their own RAMs, multipliers and pins, and the shared clk_core paths of the register bus and the time base reaching all eight slices.

## Routing

| Run | Router | Seed | Result |
|---|---|---|---|
| 1 | router1 | 1 | 55,000 of 385,816 arcs routed after 579 s, with 19,574 rip-ups; stopped because it would not finish within the session |
| 2 | router2, 4 threads | 1 | same placement as run 1; overused wires 136,662 after iteration 1, 64,815 after 5 and 78,864 after 10, about 27 minutes of routing, still running when the session ended |
| 3 | router2, 4 threads | 2 | estimate after placement clk_tx 79.83 MHz and clk_core 36.25 MHz; overused wires 137,780, 66,164 and 81,971 after iterations 1, 5 and 10, still running when the session ended |

Router2 brought the overuse down by half in five iterations, and then it rose again. At this rate neither run would have converged within the session, so the routed figures are still missing.

## What follows

- The LUT count must come down before the image can close: the engine, the scheduler and the time base are two to five times their estimates (`2026-12-21-whole-image-area.md`). At 98% the placer cannot keep a slice together.
- Each slice gets a region by its bank through nextpnr's pre-place script, as the floorplan of the specification plans.
- The broadcasts that reach all eight slices from one place (the core copy of `C`, the epoch entries, the start and the register bus after its per-half stage) are read on the routed report for their share of the failing paths.
- Hold, the cross-domain routed delays of the Gray buses and the I/O paths are read from the routed report once a run completes.

## Not checked

No run routed completely, so there are no routed timing figures, no hold figures and no bitstream from this image. Seeds 3 and 4 were started with router1 and stopped during placement.
