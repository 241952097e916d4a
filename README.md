# machala-slm mirror drive

The mirror-drive chip loads one 128 x 128 tile of a DUV mask writer's spatial light modulator. It receives the tile from the rasterizer as 8-bit gray pixels on a 16-bit forwarded-clock stream, keeps it in a ping-pong field buffer of eight two-port SRAMs and, on each laser flash, sends the field to 16 load DACs as 12-bit deflection codes: 16 codes a cycle at 100 MHz, a field of 16,384 mirrors in 1,024 cycles. Each lane blends its pixel with a stitch weight, applies its mirror's correction polynomial from a calibration SRAM, and clamps and parks the result. The design is built in IHP SG13G2 as a top, `mirror_drive`, and a hardened partition, `lane_quad` (four lanes and two calibration SRAMs), placed four times.

![The routed release 1.5 top with its four partitions, drawn without the fill](runs/images/mirror_drive_eco_routed.png)

## Releases

Release 1.5 is commit 8f36021. Its top, `mirror_drive_eco`, keeps the registers that one clock domain reads from another out of the other domain's reset: the calibration FIFO's words, and the register bridge's held index, write flag, write data and read data. A fabric reset at the end of a calibration load could make the load's last word read as 0 and still set `CAL_VALID`, and one that fell as the core served a register write could decode it as another register. Now a load cut by a fabric reset completes with every word as written or is aborted, and a register write that it cuts takes effect in full or not at all (interface specification, Clocks and resets). The register request crosses through three stages, so that the request toggle that the reset pulls back cannot replay the last access, and a register access may take one more wait state than before in some clock phases (interface specification, AHB-Lite slave). The change is part of the ECO on the release 1.1 top's final database (`doc/eco.rst`, section Crossing registers and resets): one flip-flop and 16 tie cells more, 396 cells added in all, and a partition input's antenna diode that now follows the input onto a repair buffer's net. New tests sweep `hresetn` across a load's last word (`make test-load-reset`) and, on a test build with the register bridge's resets spread over 400 ps, across the core edge that serves each register access (`make test-reset-spread`). Both fail on the release 1.4 RTL. `ID` still reads 0x4D440002. The figures below come from the release's run of record (`runs/release_1.5.rst`).

Release 1.4 is commit 5174573, and its top, `mirror_drive_eco`, is signed off with the kit's density rules: SIGNOFF PASS on all three configurations, and with `--release`, with `signoff/pending` empty. It draws the metal fill with the project's own fill rules, from the kit's metal fill rules (`flow/fill_rules.json`, `doc/fill.rst`): shapes from 3 x 5 down to 1 x 2 um at 0.42 um from drawn metal, which fill the gaps between routes that release 1.3's fill left empty. Global Metal2 rose from 30.48% to 38.99% and Metal3 from 32.80% to 41.05%, and the lowest metal window is 31.45% (`runs/fill.rst`). It also builds the channel park ECO again from the release 1.1 top's final database with its repairs kept to the ECO's own nets, so that no buffer goes onto a release 1.1 net that no ECO pin loads, and the new flip-flops of far or full leaves hang on copies of the leaves' drivers (`doc/eco.rst`, `runs/mirror_drive_eco.rst`). `ID` reads 0x4D440002, as in release 1.2. The release 1.4 top's ECO database differs from release 1.2's (MD5 9e373a2f against f0817af2), and release 1.2's stays buildable from its own commit. The hand-off adds each level's parasitics with the fill as grounded metal. Its run of record was one `make signoff` from an empty `build/` in a fresh clone of that commit, then `signoff run --release` on all three configurations and `make handoff` on the same build (`runs/release_1.4.rst`).

Release 1.3 is commit acf45a4. It added fill to every level after its final stage, with no change to the final databases of release 1.2: decap cells in place of most of the rows' fill cells, the flow's density fill on the metals and the kit's fill on Activ and GatPoly (`doc/fill.rst`, `runs/fill.rst`). Its top is the release 1.2 top with that fill, and `ID` reads 0x4D440002 as before. The release 1.3 top's sign-off turned on the kit's density rules. Three of them stayed unmet after three fill attempts and stood in `signoff/pending`, so the release 1.3 top was not signed off: global Metal2 at 30.48% and Metal3 at 32.80% against 35%, and one Metal3 window of 800 um at 24.44% against 25%. Timing and clock figures were also measured with the fill extracted as grounded metal (`runs/release_1.3.rst`).

Release 1.2 is commit 0b3e70f. It adds the `CHANNEL_PARK` register (offset 0x038), which holds a DAC channel's mirrors flat without a reload of the calibration, and reads `ID` as 0x4D440002. It was made as an ECO on the release 1.1 top's final database (`doc/eco.rst`, `runs/mirror_drive_eco.rst`): 372 cells added, none moved or removed, the pins, outline and every placed cell of release 1.1 kept. Its top is `mirror_drive_eco`, built in `build/mirror_drive_eco` from the patches in `eco/`, while `make` still builds the release 1.1 top byte for byte. Both tops' abstracts now have the northeast keep-out as a notch. Its run of record was one `make signoff` from an empty `build/` in a fresh clone of that commit, then `signoff run --release` on all three configurations and `make handoff` on the same build (`runs/release_1.2.rst`).

Release 1.1 is commit 0bef97e, `ID` 0x4D440001. It lowers the power of the top's clock trees from 8.97 to 4.20 mW with every clock figure held, adds stand-alone SDC files and the top's LEF and Liberty to the hand-off, and makes two builds of one commit give the same layout (`runs/release_1.1.rst`). Release 1.2 leaves its top as it was, apart from the abstract.

Release 1.0 is commit ede03e7, with the figures recorded in `runs/release_1.0.rst`. It was not built again for later releases.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and maximum RC. Fast is 1.32 V, -40 C with minimum RC. The flat figures read both levels' routed netlists, with each partition instance's SPEF read by its path (`make own-checks`). They use the kit's Liberty, as the flow does. The sign-off command reads an older copy of the cells' Liberty and gives the tops more setup slack (+0.396 ns for release 1.1, +0.318 ns for release 1.2, +0.265 ns for release 1.4, +0.396 ns for release 1.5).

| Target (the specification's) | Limit | Release 1.5 (8f36021), without fill / with fill | Release 1.4 (5174573), without fill / with fill | Release 1.1 (0bef97e) | Run |
|---|---|---|---|---|---|
| Setup, flat, all modes, slow | 0 ns or more | +0.347 / +0.307 ns (`func`), +4.057 / +3.929 ns (`shift`) | +0.193 / +0.149 ns (`func`), +4.069 / +3.951 ns (`shift`) | +0.365 ns, +4.353 ns | flat timing |
| Hold, flat, all modes, slow and fast | 0 ns or more | +0.032 / +0.048 ns (fast, inside the partition), +0.135 / +0.147 ns (slow) | +0.032 / +0.048 ns (fast, inside the partition), +0.135 / +0.147 ns (slow) | +0.032 ns, +0.135 ns | flat timing |
| Hold on every `lk_*` and `cd_*` path of the four instances | 0 ns or more | +0.077 / +0.100 ns (fast) | +0.079 / +0.102 ns (fast) | +0.079 ns | port paths, flat timing |
| Core insertion to any flop or SRAM clock pin | 5.1 ns or less | 4.640 / 4.653 ns (slow) | 4.629 / 4.643 ns (slow) | 4.629 ns | clock report |
| Core skew over all four instances and every SRAM | 0.6 ns or less | 0.324 / 0.326 ns (slow), 0.188 / 0.187 ns (fast); the top's own 0.235 / 0.268 ns | 0.323 / 0.324 ns (slow), 0.186 / 0.184 ns (fast); the top's own 0.226 / 0.257 ns | 0.345 ns, 0.187 ns; 0.216 ns | clock report |
| Link insertion from `ts_clk` | 3.5 ns or less | 2.627 / 2.636 ns (slow) | 2.627 / 2.636 ns (slow) | 2.627 ns | clock report |
| Clock slew at every clock-tree pin (Liberty's limit) | 2.507 ns at the slow corner | 0.298 / 0.300 ns | 0.298 / 0.300 ns | 0.298 ns | clock slew |
| Hold buffers over both levels | under 10% of standard-cell area | 2.42% | 2.42% | 2.42% | hold share |
| Static IR drop, top and partition | 3% shared, 2.0% and 1.0% | 0.106% and 0.021% | 0.106% and 0.021% | 0.115% and 0.017% | sign-off `ir` |
| Buffer read to code | 13 cycles or less | 11 | 11 | 11 | bench, `workload` |
| Top clock power, typical, `workload` (the project's goal) | 5.0 mW or less | 4.32 mW, of 13.58 mW for the top (decap leakage included) | 4.31 mW, of 13.57 mW for the top (decap leakage included) | 4.20 mW, of 13.12 mW | sign-off `power` and `goals` |
| ECO size (the project's goals) | 0 moved or removed, 477 added at most (415 up to release 1.4) | 0 moved, 0 removed, 396 added | 0 moved, 0 removed, 378 added | - | sign-off `frozen` and `goals` |
| Density, the kit's rules on the release top (the project's target) | 35% global on Activ and Metal1 to Metal5, 25% in each 800 um window | met on every layer and window: Activ 35.68%, Metal1 37.43%, Metal2 38.93%, Metal3 41.09%, Metal4 43.77%, Metal5 52.03%; lowest metal window 31.55% | met on every layer and window: Activ 35.68%, Metal1 37.41%, Metal2 38.99%, Metal3 41.05%, Metal4 43.75%, Metal5 51.99%; lowest metal window 31.45% | not checked, no fill | sign-off `drc`, density report |
| Whole sign-off, `lane_quad` | SIGNOFF PASS | SIGNOFF PASS on its filled GDS, and with `--release` | SIGNOFF PASS on its filled GDS, and with `--release` | the same | `make signoff` |
| Whole sign-off, `mirror_drive` (release 1.1 top) | SIGNOFF PASS | SIGNOFF PASS on its filled GDS, and with `--release` | SIGNOFF PASS on its filled GDS, and with `--release` | the same | `make signoff` |
| Whole sign-off, `mirror_drive_eco` (release top) | SIGNOFF PASS | SIGNOFF PASS on its filled GDS with the kit's density rules (32 checks), and with `--release` | SIGNOFF PASS on its filled GDS with the kit's density rules, and with `--release` | - | `make signoff` |

The partition's and the release 1.1 top's configurations judge their filled GDS by DRC, LVS and routing without the density rules, since the partition's TopMetal2 is drawn by the top and only the release top's GDS holds every window of the block. The figures with fill read parasitics of each level extracted with its metal fill as grounded metal (`scripts/fill_extract.tcl`), which the sign-off command's extraction leaves out, and are pessimistic for setup and for the clock's insertion. Release 1.5's and release 1.4's figures without fill are those of their own ECO databases, and the figures of releases 1.2 and 1.3 are kept in their run records. Release 1.0's figures are kept in `runs/release_1.0.rst`.

Every clock figure holds at all four placements of the partition: in release 1.5 each instance's registers arrive at 4.543 to 4.640 ns at their latest from `core_clk` at the slow corner, with 0.203 ns of skew inside each, and at 4.558 to 4.653 ns with 0.202 ns with the fill (`runs/excerpts/8f36021/mirror_drive_eco/clock_slow.txt`, `runs/excerpts/8f36021/mirror_drive_eco_fill/clock_slow.txt`). The partition's clock tree takes 0.608 mW of its 1.485 mW (release 1.4).

## What is open

These stand in release 1.5, each with its figure:

- Flat fast hold is +0.032 ns (+0.048 ns with the fill), inside the partition (`u_quad<k>/g_ram[1]` data inputs), which is the partition's own margin. The sign-off command, reading the partition through its timing view, gives the release top +0.074 ns and the release 1.1 top +0.072 ns.
- The ECO took flat setup from +0.365 to +0.347 ns (+0.307 ns with the fill). The ECO's repairs leave every release 1.1 net that no ECO pin loads as it was, but OpenROAD's detailed router, routing the new nets, moves the wires of other release 1.1 nets beside them (118 in release 1.5, 25 of them clock nets), and every group of core registers arrives 0.010 to 0.035 ns later than in release 1.4 at the slow corner, for a cause not traced (`runs/mirror_drive_eco.rst`).
- The reset pins of 318 flip-flops are tied in the ECO, 280 of them behind 11 reset buffers of release 1.1 whose input is now tied, so those buffers drive a constant.
- The toggle crossings between link and core (half fill and free toggles, the BIST hold handshake) are masked by two-stage copies of the other domain's reset, as in release 1.1. That holds while the reset reaches a toggle's flip-flop no earlier than it reaches the copy's first stage, which the layout was not checked for. Where it does not hold, a start request decided as the link reset reaches the core may be refused with NO_FIELD or start a field that is aborted at once, an outcome that the interface specification allows (Clocks and resets, the `ts_rst_n` row). The register request and the FIFO's write pointer have a third stage for that case.
- `ID` reads 0x4D440002 in releases 1.2 to 1.5, so software cannot tell whether a top has the crossing mend of release 1.5.
- The nearest free-running leaf of a channel's park flip-flops lies 200 to 600 um away, since the code registers are clocked through the rows' output gates, and a row's park flip-flops can take a leaf of the next row. Their clock arrives with that leaf's flip-flops, by a copy of its driver, and they set the latest arrival of the top's own leaves.
- The core insertion is 4.640 ns (4.653 ns with the fill), 0.46 ns under its limit, because the lower-power tree of release 1.1 uses smaller buffers (`runs/mirror_drive_clock_power.rst`).
- The top's own clock leaves spread 0.235 ns (0.268 ns with the fill, 0.216 ns in release 1.1) against the plan's 0.15 ns share. The overall skew is within the specification.
- A core reset sets every DAC code to 0, parked channels included, so a park does not hold a channel flat through a core reset (interface specification).
- The flow and the own checks read the kit's cell Liberty (revision 0.1.4), and the sign-off command reads the copy in the flow scripts' platform (0.1.3). The own flat figures are the more pessimistic (flat setup +0.347 ns, the sign-off command's +0.396 ns on the release top). The stand-alone SDC files resolve the port budgets as the sign-off command does, with its copy.
- The strict antenna deck leaves four gates of each top at ratios of 203.4 and 209.1, under the 220 that may stand.
- The top's timing views leave out the 5% derate, and their `max_clock_tree_path` of `core_clk` leaves out the partitions' trees (integration notes).
- Five mutants survive the benches (three at the top, the same three on the ECO's configuration, and two in the partition's BIST engine). A directed test was tried for each at the top's ports, and none shows them there (`runs/mirror_drive_signoff.rst`, `runs/lane_quad_signoff.rst`). The partition's own bench (`tb/lane_quad_tb.sv`) catches three more, but as an extra bench it does not count at a release, where the partition's figure stays 29 of 30 and 16 of 20.
- The sign-off command's timing reads parasitics extracted without the fill, since the fill is not drawn in the databases' wires. The figures with the fill come from the project's own extraction with the fill as grounded metal, which no tool of the kit's correlates. The fill keeps clear of clock nets and of the nets of paths under 1.0 ns of slack before fill, and no second pass on the slack with fill selects more nets.
- Global Metal2 is 38.93% against the kit's 35%, and the partition alone 32.77%, so the top's windows over the partitions hold the least Metal2 (31.55% at the lowest). The release 1.1 top and the partition are not judged by the density rules.
- The SRAMs are black boxes to DRC and LVS. The release runs leave out the kit's extra DRC rules, as the sign-off command does above 10,000 cells.
- The ECO's configuration runs `channel_park` in place of `registers`, since the sign-off command allows twelve bench runs. `channel_park` runs the whole register test first, and `cal_reset` ends with four points of the load test, whose full sweep (`load_reset`) and the register access test (`reset_access`) run outside the sign-off command, in CI.
- The register access test spreads the resets of the register bridge alone, on a netlist of generic gates, and no timed gate-level simulation of the layout was run.
- The ECO scripts repeat parts of the frozen top's hold script, which cannot be changed to share them.

`signoff/pending` is empty.

RTL freeze was declared at commit a82488f. One RTL change followed, for a failing test: `rtl/ahb_slave.sv` at commit ba0d513 answers a CAL_DATA write two edges after taking it, so that a core reset that fell before the take gives ERROR (bench run `cal_reset`). The release 1.2 and 1.5 changes are patches in `eco/`, and `rtl/` and `tb/` stay as frozen, so the release 1.1 top keeps the crossings that release 1.5 mends.

## Getting started

You need the tools listed below on the `PATH` and the IHP SG13G2 PDK in `$PDK_ROOT`. Clone the repository and run, from its root:

    make ci          # the CI checks, 26 minutes on a loaded machine at release 1.5
    make handoff     # both levels and the ECO to their hand-off views in build/handoff/
    make signoff     # both levels and the ECO to filled GDS, the sign-off command on each, and the own checks

`make signoff` took 115 minutes from an empty `build/` with 8 threads on 15 cores for both levels, the ECO and the fill (release 1.4; 125 minutes at release 1.3, 67 minutes without the fill at release 1.2), and `make handoff` after it a few minutes. A `make handoff` alone from an empty `build/` took 52 minutes with 3 threads at release 1.0. `make handoff` builds the same stages, so after one of them the other only finishes its own part. Each flow stage saves a database under `build/<level>/` and reruns only when the content of its inputs changes. `build/` is a scratch folder, and nothing in it is committed.

## Test command

    make ci

CI runs it through `.ci/run`, which installs the Debian packages that it uses. It makes the ECO's patched sources, failing when a patch no longer applies to the frozen files, and runs the sign-off command's lock, design and bench checks on both levels and on the ECO's configuration, its coverage check on both levels and its mutant check on the top, the reference model's self-test, the flow of both levels through placement with the floorplan and scan check and that check's bad-input tests, `signoff run --early` on both levels and on the synthesis of the ECO's RTL, the four-state reset simulation, the bad-input tests of the project's own sign-off scripts that need no routed layout, the fill rules' test on a layout of routes (`make test-fill-gaps`), which must pass with the project's rules and fail with the platform's, and the release top's two fabric reset tests, `make test-load-reset` and `make test-reset-spread`.

## Hand-off

`make handoff` writes every hand-off view of both levels and of the release top into `build/handoff/`, and checks that both tops' LEF pins are equal, with `MANIFEST.txt` (size and SHA-256 of each file, the commit, the tool versions) and `SHA256SUMS`. It fails if any view is missing or empty.

| Level | Views |
|---|---|
| `lane_quad` | filled GDS, LEF, Liberty at the slow, typical and fast corners, netlist with the decap cells, SPEF at each corner without and with the fill, stand-alone SDC for `func` and `shift` at each corner, and the port budgets |
| `mirror_drive` (release 1.1, filled) | filled GDS, LEF, Liberty at the slow, typical and fast corners, netlist with the decap cells, SPEF at each corner without and with the fill, stand-alone SDC for `func` and `shift` at each corner |
| `mirror_drive_eco` (release 1.4) | the same views of the release top, with the file names of `mirror_drive` |

The integration notes (`doc/integration.rst`) give the partition's port budgets and their inside share on each instance, its clock insertion and how the top's tree allows for it, supplies, pins, the keep-out, antennas at the partition's edge, the fill's layers and densities and what your fill may add, and what must not change without a new sign-off. The plain SPEF files are extracted without the fill, as the sign-off command extracts, and the files named `<design>_<corner>.grounded_fill.spef` hold the same nets with the metal fill extracted as grounded metal, a bound on the fill's effect on setup and on the clock (integration notes, Fill and density).

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off; it is configured in `signoff/` and never wrapped or copied), OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. The stand-alone SDC and its own check read the cells' Liberty that the sign-off command reads, from the flow scripts' platform in `$FLOW_HOME`. `make model` also needs `rumur` (Debian package `rumur`), and `make images` needs ImageMagick's `convert`.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the CI checks listed above |
| `make bench` | sign-off lock, design and bench on both levels and on the ECO's configuration |
| `make coverage` | sign-off coverage check on both levels |
| `make mutants` | sign-off mutant check on the top |
| `make model` | the Murphi models of half ownership, credits and arbitration (outside CI) |
| `make handoff-lane_quad` | the partition from RTL to GDS, LEF, per-corner Liberty, netlist and SPEF |
| `make gds-mirror_drive` | the top from RTL to its routed database and GDS, on the partition's views |
| `make handoff-mirror_drive` | the top to GDS, LEF and per-corner Liberty, on the partition's views |
| `make clock-power` | the top's clock power by role in the tree at one stage (`CLOCK_POWER_STAGE`, default `6_final`), with the activity of a sign-off power run |
| `make handoff-sdc` | each level's stand-alone SDC for every mode and corner, with the port budgets resolved on the final layouts |
| `make eco-sources` | the ECO's patched RTL and bench in `build/eco/`, failing when a patch does not apply to the frozen files |
| `make gds-mirror_drive_eco` | the release top: the ECO on the release 1.1 top's final database, to GDS |
| `make handoff-mirror_drive_eco` | the release top's LEF and per-corner Liberty |
| `make fill` | the fill stage of the partition and both tops, with the parasitics of the fill as grounded metal |
| `make density-report` | global and window density of the release top's filled GDS, windows placed as the kit's deck places them, and of the partition's alone |
| `make test-load-reset` | the release top's bench run `load_reset`: `hresetn` swept every nanosecond across the last `CAL_DATA` write of a load, then every code of the next field or a refused flash |
| `make test-reset-spread` | the release top's bench run `reset_access` on a test build whose register bridge has its resets spread over 0 to 400 ps and the core's copy of `hresetn` 600 ps late (`tests/reset_spread/README.rst`) |
| `make test-fill-gaps` | the density fill with the project's rules on a layout of Metal2 routes, each gap holding the widest shape that fits, and the platform's rules failing |
| `make handoff` | both levels and the release top to their filled GDS, then every hand-off view copied and listed in `build/handoff/` |
| `make own-checks` | the project's own sign-off scripts on the final databases: flat timing, clock report and slew (also on the parasitics with the fill), hold share, utilization, scan shift, reset X-check, the strict antenna deck on both levels' GDS, the port paths of each instance, the stand-alone SDC of each level timed against the flow's, and the fill check of each filled GDS |
| `make own-port-paths` | hold, setup and inside share of the `lk_*` and `cd_*` paths of each instance, per mode and corner |
| `make test-own-checks` | each own check on a bad input, which it must fail |
| `make signoff` | every level and the ECO from a clean checkout to GDS, then the sign-off command and the own checks on `lane_quad`, `mirror_drive` and `mirror_drive_eco`, side by side, each with a log in `build/signoff/` |
| `make images` | the small layout pictures in `runs/images/` from the final layouts |

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, the clock gate and the synchronizers |
| `tb/` | the self-checking top-level testbench, the partition's own testbench and the SRAM simulation models they use |
| `model/` | the Python reference model and the Murphi protocol models |
| `doc/` | the design plan, the interface specification, the integration notes, the protocol models and the design review table |
| `flow/` | the Tcl flow on Yosys and OpenROAD, with setup, floorplan, grid, placement, clock, routing and ECO scripts per level and both modes' SDC |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the project's own checks |
| `scripts/` | the project's own sign-off scripts and flow utilities |
| `runs/` | the run table, a record of each run that decided something, excerpts of the clean run's reports, and layout pictures |
| `tests/` | inputs that the project writes for its tests (`cases/`) and files taken from elsewhere (`fixtures/`) |
