# machala-slm mirror drive

The mirror-drive chip loads one 128 x 128 tile of a DUV mask writer's spatial light modulator. It receives the tile from the rasterizer as 8-bit gray pixels on a 16-bit forwarded-clock stream, keeps it in a ping-pong field buffer of eight two-port SRAMs and, on each laser flash, sends the field to 16 load DACs as 12-bit deflection codes: 16 codes a cycle at 100 MHz, a field of 16,384 mirrors in 1,024 cycles. Each lane blends its pixel with a stitch weight, applies its mirror's correction polynomial from a calibration SRAM, and clamps and parks the result. The design is built in IHP SG13G2 as a top, `mirror_drive`, and a hardened partition, `lane_quad` (four lanes and two calibration SRAMs), placed four times.

![The routed top with its four partitions](runs/images/mirror_drive_routed.png)

## Test command

    make ci

CI runs it through `.ci/run`, which installs the Debian packages that it uses. It runs the sign-off command's lock, design and bench checks and its coverage check on both levels and its mutant check on the top, the reference model's self-test, the flow of both levels through placement with the floorplan and scan check and that check's bad-input tests, `signoff run --early` on both levels, the four-state reset simulation, and the bad-input tests of the project's own sign-off scripts.

## Status

Not signed off yet. One `make signoff` from a clean checkout of commit 5f79fee (build empty, 8 threads) gave SIGNOFF PASS on every check of `lane_quad` but `record`, whose rows had been cleared before the run, and on every check of `mirror_drive` but `electrical`, `levels` and `record`. Every own sign-off script passed on those layouts (`make own-checks`). `lane_quad` was then run again on the same layouts with `--record` and gives SIGNOFF PASS; its figures are in `runs/signoff.csv`. The top's repeat run with `--record` was not finished when this was written.

Open, with its figure:

- `u_buffer.g_sram[1].u_ram.u_macro/B_DOUT[9]` loads 64.08 fF against its 64 fF limit at the slow corner (row in `signoff/pending`). The flow's timer reads the net near the limit but reports no violation, so neither repair_design nor a tighter load in the final hold stage buffered it.
- Flat fast hold is +0.032 ns, inside the partition (`u_quad<k>/g_ram[1]`), the partition's own margin. The top's own paths hold +0.071 ns after the final hold stage, which repairs to 0.1 ns and loses 0.03 ns in its reroute.
- The strict antenna deck leaves two SRAM data nets of the top at ratios 214.9 and 215.7, which stand under the 220 that may stand.
- Eight mutants survive (three at the top, five in the partition). A directed test was tried for each and none can show them at the top's ports (`runs/mirror_drive_signoff.rst`, `runs/lane_quad_signoff.rst`).
- The kit's DRC ran without the density rules, and the SRAMs are black boxes to DRC and LVS.
- Release 1.0 was not made: `signoff run --release` was not run.

RTL freeze was declared at commit a82488f. One RTL change followed, for a failing test: `rtl/ahb_slave.sv` at commit ba0d513 answers a CAL_DATA write two edges after taking it, so that a core reset that fell before the take gives ERROR (bench run `cal_reset`).

## Targets and results

Slow corner is 1.08 V, 125 C with 5% OCV and maximum RC. Fast is 1.32 V, -40 C with minimum RC. Every figure comes from the clean `make signoff` of commit 5f79fee. The flat figures read both levels' routed netlists, with each partition instance's SPEF read by its path (`make own-checks`).

| Target (the specification's) | Limit | Measured | Run |
|---|---|---|---|
| Setup, flat, all modes, slow | 0 ns or more | +0.248 ns (`func`), +3.873 ns (`shift`) | flat timing |
| Hold, flat, all modes, slow and fast | 0 ns or more | +0.032 ns (fast, inside the partition), +0.135 ns (slow) | flat timing |
| Hold on every `lk_*` and `cd_*` path of the four instances | 0 ns or more | +0.099 ns (fast), +0.420 ns (slow) | flat timing |
| Core insertion to any flop or SRAM clock pin | 5.1 ns or less | 4.156 ns (slow) | clock report |
| Core skew over all four instances and every SRAM | 0.6 ns or less | 0.296 ns (slow), 0.133 ns (fast); the top's own 0.195 ns | clock report |
| Link insertion from `ts_clk` | 3.5 ns or less | 1.804 ns (slow) | clock report |
| Hold buffers over both levels | under 10% of standard-cell area | 2.40% | hold share |
| Buffer read to code | 13 cycles or less | 11 | bench, `workload` |
| Whole sign-off, `lane_quad` | SIGNOFF PASS | SIGNOFF PASS (record run on the clean layouts) | `signoff run --record` |
| Whole sign-off, `mirror_drive` | SIGNOFF PASS | not met: `electrical` (64.08 fF against 64 fF, pending), `levels` and `record` in the clean run | `make signoff` |

## Tools

The project needs, on the PATH: the `signoff` command (the project's sign-off; it is configured in `signoff/` and never wrapped or copied), OpenROAD and OpenSTA, Yosys with `read_slang`, Verilator 5, Icarus Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 PDK in `$PDK_ROOT`. `make model` also needs `rumur` (Debian package `rumur`).

## Make targets

| Target | What it does |
|---|---|
| `make ci` | the CI checks listed above |
| `make bench` | sign-off lock, design and bench on both levels |
| `make coverage` | sign-off coverage check on both levels |
| `make mutants` | sign-off mutant check on the top |
| `make model` | the Murphi models of half ownership, credits and arbitration (outside CI) |
| `make handoff-lane_quad` | the partition from RTL to GDS, LEF, per-corner Liberty, netlist and SPEF |
| `make final-mirror_drive` | the top from RTL to its routed database and GDS |
| `make own-checks` | the project's own sign-off scripts on the final databases |
| `make signoff` | every level from a clean checkout to GDS, then the sign-off command on each level and the project's own scripts |

Each flow stage saves a database under `build/<level>/` and reruns only when the content of its inputs changes. `build/` is a scratch folder; nothing in it is committed.

## Repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file, with wrappers for the SRAMs, the clock gate and the synchronizers |
| `tb/` | the self-checking top-level testbench and the SRAM simulation models it uses |
| `model/` | the Python reference model and the Murphi protocol models |
| `doc/` | the design plan, the interface specification, the integration notes, the protocol models and the design review table |
| `flow/` | the Tcl flow on Yosys and OpenROAD, with setup, floorplan, grid, placement, clock, routing and ECO scripts per level and both modes' SDC |
| `signoff/` | sign-off configurations, the locked limits, the pending list and the project's own checks |
| `scripts/` | the project's own sign-off scripts and flow utilities |
| `runs/` | the run table, a record of each run that decided something, and layout pictures |
| `tests/` | inputs that the project writes for its tests (`cases/`) and files taken from elsewhere (`fixtures/`) |
