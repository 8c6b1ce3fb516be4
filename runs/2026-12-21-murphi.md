# Murphi runs of the load protocol and the page ring

Rumur v2025.02.02-1 (Debian package rumur), verifiers compiled with
`cc -O2 -mcx16 -lpthread`, two threads, deadlock detection `stuck`.
Command: `make model`, then `make model-fault-check`.

## Results

```
load_protocol: pass, 3108868 states, 16246022 rules fired in 62s., wall 62 s
page_ring: pass, 203328 states, 1652352 rules fired in 56s., wall 56 s
real	2m10.670s
```

Both models report "No error found", including their liveness properties.

## Stale STATUS reply frees a reused tag

The first load model released a stale tag on any STATUS reply that showed
the engine empty, for every tag that was stale when the request was sent.
The verifier stopped on "result with a tag that has no step" after
9,550,779 states (48 s): the late result of a given-up step freed its tag,
a new step reused the tag and timed out, and the old STATUS reply then freed
the tag under the new step. The host rule now records the step that each
STATUS request covers, and a reply frees a tag only while it is still stale
for that step. The protocol document states the rule.

## Cutting the load model to size

The first sizes ran past the five-minute limit, so the model was cut until
the safety search and the liveness proof together fit.

| Configuration | Outcome |
|---|---|
| 3 loads, 2 keys, 8 start sequences, receive FIFO 2, transmit queue 3 | counterexample above, 9.6 M states in 48 s |
| same, 2 start sequences | past 300 s at 42.5 M states |
| 1 start sequence, receive FIFO 1, transmit queue 2 | "deadlock" at 29.5 M states in 237 s |
| acknowledgement status and bit 5 not carried in replies | past 300 s at 31.5 M states |
| 2 loads to 1 key, 3 liveness properties | safety 14.0 M states in 122 s, liveness past 300 s |
| 1 liveness property that implies the other two, transmit queue 1 | pass, 3.16 M states in 61 s |
| same, with 3 loads and a two-key step again | safety 20.4 M states in 171 s, liveness past 300 s |
| 2 loads, load queue cut from 3 entries to 2 | pass, 3.11 M states in 62 s |

With a load queue of two the port cannot answer a repeated load while both
loads wait for the SDRAM, so those replies are delayed until a write
completes. That is the back-pressure that the port's load command handshake
gives in any case.

The deadlock was in the model, not the protocol. Its finish condition
demanded a result for a step that the host had no sends left to issue, so
the final state had no enabled rule. The finish condition now accepts an
unsent or given-up step once every send is used.

## Planted faults

```
repeat_rewritten: caught, loads written out of order (707 states)
run_ahead_ungated: caught, key older than the dependency scored (125 states)
status_frees_by_tag: caught, result with a tag that has no step (204498 states)
short_load_held: caught, liveness property "the run can finish" violated (618225 states, 9 s)
counter_without_wrap_bit: caught, invariant "every issued page is filling or valid" failed (530 states)
free_slot_off_by_one: caught, DMA takes a slot that is valid, being read or being filled (2115 states)
fetch_ungated: caught, page fetched before its dependency was written (56 states)
```

The whole fault check takes about 60 s. State counts at the first error vary
a little from run to run because the two verifier threads race.

The first try of the free-slot fault stopped on the model's own capacity
assertion ("more fetches outstanding than slots") before the ownership
invariant, so an ownership assertion was added where the DMA takes a slot.
A fault that cleared the valid bit before the last key was dropped from the
table because the issued-page invariant caught it, which made it a copy of
the counter fault.

The runner also fails without rumur (exit 2, "rumur not found"), on a
missing model file, and on a run past its limit (checked with a 5 s limit on
the load model).

## Not checked

The load model covers one engine, one key per load and one-frame buffers.
The ring model has 3 slots instead of 64 and does not show the full key
rate. Neither models resets, register writes or SECDED. The protocol
document lists what each model leaves out.
