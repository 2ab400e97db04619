# Engine testbench

`tb_engine.sv` drives `toe_engine` from a traffic file (`.trf`) and writes the
result file (`.out`) that `ref/compare.py` checks against the reference model.
It offers two messages per cycle whenever the file has them, honours `GAP`
lines, and plays the descriptor store: 16,384 handles offered on both `hdl`
lanes with random gaps, descriptor writes kept by handle, and each handle
returned a random time after its release record or `df` return was taken.
A `REL` line carries the payload stored under the released handle.

Besides the comparison with the model, the testbench checks the interface
rules of the engine ports on every cycle, and any broken rule fails the run:

- no control output is unknown from the first cycle after reset release, and
  no record field is unknown while its valid is set,
- no transfer on any port before `init_done`, and `init_done` never drops,
- every valid is held, with its data, until its transfer,
- `hdl_take` only on offered lanes, lane 1 only with lane 0,
- a descriptor write goes to a handle the engine has taken and not written,
  and carries the four words of an accepted POST, in POST order,
- a release names a written handle, at most once, with the descriptor's
  counter, a trigger at or after its POST and before the next sequence number,
  and an INC trigger of the same counter or the POST itself, and releases
  leave in ascending trigger order,
- a `df` return names a written handle of a POST completed with status 2,
  3 or 5, and every such handle is returned,
- replies answer an accepted POST, READ or counter access, in ascending
  order, with its kind, tag and counter, the source bit set for a counter
  access and tag 0, and a completion's handle is the one its descriptor went
  to,
- every trace record names a message that was taken and its counter, its
  kind fits the lane and the message, a POST, APPEND or REJECT names the
  POST's handle, a REFILL names a handle that holds a POST of that counter
  and threshold, every other kind names handle 0, and `trc_lost` never
  pulses,
- nothing is left at the end: every POST and READ has its reply and every
  handle is free or held by a pending command,
- no transfer for `+timeout` cycles while work is outstanding fails the run,
- in Verilator runs of the RTL, no message in a slice that can still push a
  release record (an INC, or a POST released at post) is behind the release
  horizon that the slice shows in that cycle.

## Options

| plusarg | default | meaning |
| --- | --- | --- |
| `+traffic=PATH` | required | traffic file, may be a named pipe |
| `+out=PATH` | required | result file written |
| `+trace=PATH` | none | trace file written: both lanes of every slice and the release events |
| `+seed=N` | 1 | random stalls, gaps, handle order and return delays |
| `+stall=P` | 0 | percent of cycles with `rel_ready`, `rpl_ready`, `dw_ready` or `df_ready` low |
| `+hdl_gap=P` | `+stall` | percent of cycles in which no new handle is offered |
| `+ret_delay=N` | 64 | longest handle return delay in cycles |
| `+handles=N` | 16384 | store size; below the engine's needs it gives status 4 |
| `+rel_interval=N` | 0 | at most one release transfer every `N` cycles, as paced by descriptor reads |
| `+latency_limit=N` | 0 (none) | fail when a release leaves more than `N` cycles after its INC was accepted |
| `+rel_hold=S:L[:P]` | none | `rel_ready` low for `L` cycles from cycle `S` after `init_done`, every `P` cycles |
| `+reset_at=N` | none | engine reset `N` cycles after `init_done`, then the file is replayed |
| `+timeout=N` | 200000 | cycles without a transfer that fail the run |
| `+quiet=N` | 10000 | idle cycles that end the drain |
| `+catchup` | off | cycles lost to ingress stalls after the first `GAP` line come out of later ones, as behind a receive FIFO |
| `+stats=PATH` | none | rates, release latency histogram and, with the slice probe, stall counts |
| `+progress=N` | 0 | progress line every `N` cycles |
| `+inject=NAME` | none | corrupts what the checks see, to show that they fail |

A traffic file can hold testbench settings in comments. A `# tb: +name=value`
line among the first comment lines sets plusargs for `run.py`, and a
`# tb rel_hold N` line anywhere holds `rel_ready` low for `N` cycles from the
next message offered, which ties a stall to a place in the stream.

## Runs

| make target | what it runs |
| --- | --- |
| `enginetb-quick` | both macro mappings in Verilator: the directed cases, every generator profile, a mid-traffic reset, a scarce store and the injected faults, two seeds each |
| `enginetb-icarus` | a short four-state set with the ASIC macros in Icarus, including the unknown-value checks and a counter access and a trace-heavy case |
| `enginetb-regress` | four seeds of every case at 200,000 messages per generated case |
| `enginetb-coverage` | the quick set with line coverage of `rtl/engine`, 90% of Verilator's line and branch points required |
| `enginetb-full` | one second of full-load traffic through named pipes, with the overflow pool at 256 and at 1,024 entries per slice filled as whole chains, at 256 drawn through the hash, and the same with CANCELs placed at the stated cancel rate (`--cancel-rate`, a held CANCEL fails the run) |
| `enginetb-cases` | rewrites `tests/cases/eng_*.trf` from `cases.py` |

Every run that compares with the model also compares its trace file with
the events that `ref/toe_trace.py` predicts, each slice's lane 0, lane 1
and release events in order. `CTR_READ` and `CTR_WRITE` lines are offered
on whichever lane their place in the stream gives them, like any message.

`run.py` prints one line per run and ends with `N passed, N failed`. A run
listed in `tests/known_misses.txt` (by its name or its case name) may fail
without failing the regression, and one that passes while listed fails it.
Results are kept in `build/enginetb/runs/<case>@<mapping>/`.

`full.py` builds the FPGA mapping with `tb_slice_probe.sv` bound into every
slice, runs with `+catchup`, and writes its figures to
`build/enginetb/full_<variant>.txt`, among them the completions by status,
the releases and the commands still pending at the end. `--prefill chains`
(the default) fills the occupancy as whole chains at the chain limit in as
few buckets as possible, and `--prefill hashed` draws counters and far
thresholds at random, so the posts land through the hash as live posts do. The run passes when the results match
the model and the full-load part of the stream (from its first `GAP` line,
after the overflow prefill) was taken in the cycles it spans, within one
50-cycle round. Release latency is given from the INC's acceptance and, with
the schedule lag added, from the time the stream offered it.
