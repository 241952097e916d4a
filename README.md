# machala-slm mirror drive

The mirror-drive chip loads one 128 x 128 tile of a DUV mask writer's spatial light modulator. It receives the tile from the rasterizer as 8-bit gray pixels on a 16-bit forwarded-clock stream, keeps it in a ping-pong field buffer of eight two-port SRAMs and, on each laser flash, sends the field to 16 load DACs as 12-bit deflection codes: 16 codes a cycle at 100 MHz, a field of 16,384 mirrors in 1,024 cycles. Each lane blends its pixel with a stitch weight, applies its mirror's correction polynomial from a calibration SRAM, and clamps and parks the result. The design is built in IHP SG13G2 as a top, `mirror_drive`, and a hardened partition, `lane_quad` (four lanes and two calibration SRAMs), placed four times.

![The routed top with its four partitions](runs/images/mirror_drive_routed.png)

## Release 1.0

Release 1.0 is commit ede03e7. Its sign-off run gave SIGNOFF PASS on `lane_quad` (30 checks) and on `mirror_drive` (31 checks, `levels` and `record` included), every own sign-off script passed, and `signoff run --release` gave SIGNOFF PASS on both levels. That run reused the stages of a `make signoff` from an empty `build/` at the commit before it, whose inputs are equal up to the top's final hold stage, and rebuilt the top from that stage on. A `make signoff` from an empty `build/` at ede03e7 itself was not run. Every figure below comes from the run of record (`runs/signoff_clean.rst`, `runs/release_1.0.rst`). Later commits change only documents and run records.

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and maximum RC. Fast is 1.32 V, -40 C with minimum RC. The flat figures read both levels' routed netlists, with each partition instance's SPEF read by its path (`make own-checks`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup, flat, all modes, slow | 0 ns or more | +0.152 ns (`func`), +3.900 ns (`shift`) | flat timing |
| Hold, flat, all modes, slow and fast | 0 ns or more | +0.032 ns (fast, inside the partition), +0.135 ns (slow) | flat timing |
| Hold on every `lk_*` and `cd_*` path of the four instances | 0 ns or more | +0.094 ns (fast), +0.443 ns (slow) | port paths |
| Core insertion to any flop or SRAM clock pin | 5.1 ns or less | 4.160 ns (slow) | clock report |
| Core skew over all four instances and every SRAM | 0.6 ns or less | 0.333 ns (slow), 0.150 ns (fast); the top's own 0.204 ns | clock report |
| Link insertion from `ts_clk` | 3.5 ns or less | 1.826 ns (slow) | clock report |
| Hold buffers over both levels | under 10% of standard-cell area | 2.41% | hold share |
| Static IR drop, top and partition | 3% shared, 2.0% and 1.0% | 0.134% and 0.017% | sign-off `ir` |
| Buffer read to code | 13 cycles or less | 11 | bench, `workload` |
| Whole sign-off, `lane_quad` | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | `make signoff` |
| Whole sign-off, `mirror_drive` | SIGNOFF PASS | SIGNOFF PASS, and with `--release` | `make signoff` |

Every clock figure holds at all four placements of the partition: each instance's registers arrive at 3.889 to 4.160 ns from `core_clk` at the slow corner, with 0.203 ns of skew inside each (`runs/excerpts/clock_slow.txt`).

## What is open

These stand in release 1.0, each with its figure:

- Flat fast hold is +0.032 ns, inside the partition (`u_quad<k>/g_ram[1]` data inputs), which is the partition's own margin. The top's own paths hold +0.100 ns after the final hold stage's second round.
- Flat setup is +0.152 ns at a weak flop output (`beat_valid_reg` to `lk_data[37]_reg`) whose coupling the final reroute raises. The detailed router does not repeat exactly between builds of the same commit at the same thread count, so figures move between builds: a fresh build of ede03e7 with three threads ended at +0.250 ns of setup at its final stage. A whole `make signoff` from an empty `build/` at ede03e7 itself was not run.
- The top's own clock leaves spread 0.204 ns against the plan's 0.15 ns share. The overall skew is within the specification.
- The strict antenna deck leaves four gates of one SRAM data net of the top at a ratio of 215.3, under the 220 that may stand.
- Five mutants survive the benches (three at the top, two in the partition's BIST engine). A directed test was tried for each at the top's ports, and none shows them there (`runs/mirror_drive_signoff.rst`, `runs/lane_quad_signoff.rst`). The partition's own bench (`tb/lane_quad_tb.sv`) catches three more, but as an extra bench it does not count at a release, where the partition's figure stays 29 of 30 and 16 of 20.
- The kit's DRC ran without the density rules, no fill is drawn, and the SRAMs are black boxes to DRC and LVS. The release runs leave out the kit's extra DRC rules, as the sign-off command does above 10,000 cells; the clean run's `drc` ran them and passed.

`signoff/pending` is empty.

RTL freeze was declared at commit a82488f. One RTL change followed, for a failing test: `rtl/ahb_slave.sv` at commit ba0d513 answers a CAL_DATA write two edges after taking it, so that a core reset that fell before the take gives ERROR (bench run `cal_reset`).

## Getting started

You need the tools listed below on the `PATH` and the IHP SG13G2 PDK in `$PDK_ROOT`. Clone the repository and run, from its root:

    make ci          # the CI checks, about 10 minutes on 15 cores
    make handoff     # both levels to their hand-off views in build/handoff/
    make signoff     # both levels to GDS, the sign-off command on each, and the own checks

`make signoff` took about 85 minutes from an empty `build/` with 8 threads on 15 cores, and `make handoff` alone 47 minutes with 3 threads. `make handoff` builds the same stages, so after one of them the other only finishes its own part. Each flow stage saves a database under `build/<level>/` and reruns only when the content of its inputs changes. `build/` is a scratch folder, and nothing in it is committed.

## Test command

    make ci

CI runs it through `.ci/run`, which installs the Debian packages that it uses. It runs the sign-off command's lock, design and bench checks and its coverage check on both levels and its mutant check on the top, the reference model's self-test, the flow of both levels through placement with the floorplan and scan check and that check's bad-input tests, `signoff run --early` on both levels, the four-state reset simulation, and the bad-input tests of the project's own sign-off scripts that need no routed layout.

## Hand-off

`make handoff` writes every hand-off view of both levels into `build/handoff/`, with `MANIFEST.txt` (size and SHA-256 of each file, the commit, the tool versions) and `SHA256SUMS`. It fails if any view is missing or empty.

| Level | Views |
|---|---|
| `lane_quad` | GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner, stand-alone SDC for `func` and `shift` at each corner, and the port budgets |
| `mirror_drive` | GDS, LEF, Liberty at the slow, typical and fast corners, netlist, SPEF at each corner, stand-alone SDC for `func` and `shift` at each corner |

The integration notes (`doc/integration.rst`) give the partition's port budgets and their inside share on each instance, its clock insertion and how the top's tree allows for it, supplies, pins, the keep-out, antennas at the partition's edge, fill and density, and what must not change without a new sign-off.

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off; it is configured in `signoff/` and never wrapped or copied), OpenROAD and OpenSTA (`sta`), Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package `rumur`), and `make images` needs ImageMagick's `convert`.

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the CI checks listed above |
| `make bench` | sign-off lock, design and bench on both levels |
| `make coverage` | sign-off coverage check on both levels |
| `make mutants` | sign-off mutant check on the top |
| `make model` | the Murphi models of half ownership, credits and arbitration (outside CI) |
| `make handoff-lane_quad` | the partition from RTL to GDS, LEF, per-corner Liberty, netlist and SPEF |
| `make gds-mirror_drive` | the top from RTL to its routed database and GDS, on the partition's views |
| `make handoff-mirror_drive` | the top to GDS, LEF and per-corner Liberty, on the partition's views |
| `make handoff-sdc` | each level's stand-alone SDC for every mode and corner, with the port budgets resolved on the final layouts |
| `make handoff` | both levels, then every hand-off view copied and listed in `build/handoff/` |
| `make own-checks` | the project's own sign-off scripts on the final databases: flat timing, clock report and slew, hold share, utilization, scan shift, reset X-check, the strict antenna deck on both levels' GDS, the port paths of each instance, and the stand-alone SDC of each level timed against the flow's |
| `make own-port-paths` | hold, setup and inside share of the `lk_*` and `cd_*` paths of each instance, per mode and corner |
| `make test-own-checks` | each own check on a bad input, which it must fail |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and the own checks |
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
