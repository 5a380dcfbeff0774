# Gate-level smoke on the placed netlist

Until now `make top-gate` ran the smoke case on a netlist that
flow/gate_netlist.tcl maps module by module. No check tied that netlist to
the flat one that synth writes and nextpnr places. The target now reads the
flat JSON netlist of `make synth`, writes it out as Verilog with Yosys
(`read_json`, `write_verilog -noattr`) and builds it with the testbench in
Verilator, with the installed ECP5 cell models and the project's DP16KD model.
The per-module run is kept as `make top-gate-modules`.

The netlist of 3276689 (synthesis key b57abba128aa9324) holds 47,310 LUT4,
5,311 CCU2C, 41,844 TRELLIS_FF, 1,195 TRELLIS_DPR16X4 and 188 DP16KD. Its
Verilog is 91 MB and is written in 6 s.

## Build time

The first builds were slow because Verilator splits the sequential logic into
functions of about 10,000 statements and groups the files by compile job.
With the default grouping one group of 15 files took 38 minutes in the
compiler. Without grouping one function of 12,928 lines still took it
17 minutes. Splitting the functions at 2,000 statements
(`--output-split-cfuncs 2000`) brought the whole build to nine minutes, of
which verilation is about six. The first three rows were built by hand with
the target's commands and options on an uncommitted tree whose RTL, testbench
and models are those of 3276689. The machine ran other jobs at the same time,
at a load average of 10 to 24 on 15 cores.

| Build | Options | Jobs | Build | Smoke run |
|---|---|---|---|---|
| by hand | default grouping | 8 | 2,784 s | 123 s, pass |
| `make top-gate-flat-fault` (fault copy) | `--output-groups 0` | 7 | 1,506 s | 126 s, fails as planted |
| by hand | `--output-groups 0 --output-split-cfuncs 2000` | 7 | 541 s | 132 s, pass |
| `make top-gate top-gate-fault` on 555fb42, empty build folder | the same | 8 | 547 s | 140 s, pass |
| the fault copy of that run | the same | 8 | 580 s | 142 s, fails as planted |

The smoke case takes 17 s on the RTL (`make top-smoke` in the same session),
so the flat netlist runs seven to eight times slower. The last run took 28
minutes from the empty folder, synthesis and both builds included, so build
and run stay inside an hour on eight jobs.

```
top-gate: Verilator build of build/clean_gate/gate_flat/c2b6105bff0e1815/scan_card_flat.v took 547 s
scan_card_tb: PASS
740 passed, 0 failed
smoke: simulated 1347.900 us, wall 140 s, testbench pass, checker pass
```

## Planted fault

`make top-gate-fault` inverts the INIT of the LUT that drives `key_end` of the
key unit in the first engine of port 0 and runs the smoke case on that copy.
On both fault copies the checker found the same 14 records of port 0
missing and the testbench three wrong counter reads.

```
flip_lut: LUT4 driving \storage[0].engines.engines[0].unit.parse.key.key_end at line 173302, INIT eac0 to 153f
FAIL 983.400 us: register 0x0101 read 0x00000000, expected 0x00000009 in mask 0xffffffff
port 0: seq 1 missing (query 1 host)
726 passed, 14 failed
smoke: simulated 1347.900 us, wall 142 s, testbench FAIL, checker FAIL
top-gate-fault: inverted LUT caught
```

## Not run

No formal equivalence check was run between the per-module netlist and the
flat one, because the flat netlist itself simulates within the time of a
release run. Only the smoke case runs on the flat netlist. `make
top-gate-modules` was not run after the move into mk/gate.mk.
