# Hand-off views of release 1.2

These files are the views that chip integration takes. `make views` wrote
them from the final database of run R13, the last dev run of release 1.2, and
the release run R15 (one `make signoff` from a clean checkout of commit
7271aeb with `signoff run --release`) built them again byte for byte.
`signoff run` compares each with the one that it builds (`[[rebuilt]]` in
`signoff/pif.toml`), so they change only with a new release. Release 1.1's
views are in this folder at commit b9584cf.

| file | view |
|---|---|
| `pif.lef` | abstract: size, signal pins, VDD and VSS pins on the M7 straps, obstructions on M1 to M7 that leave the M7 supply pins clear |
| `pif.v` | final netlist, without tap and filler cells |
| `pif_slow.lib`, `pif_fast.lib` | timing models in `func` at SS and at FF, each written in a session of its own corner, from constraints without a driving cell on the clock ports |
| `pif_func.sdc`, `pif_shift.sdc` | stand-alone constraints of each mode, with the port budgets resolved to reference pins |

The GDS and the SPEF files are build outputs (`build/flow/6_final.gds`,
`build/flow/views/pif_slow.spef`, `build/flow/views/pif_fast.spef`). Their
sizes and checksums for R15 are in `runs/r14_release.rst`.
How the block is placed, clocked, supplied and programmed is in the
Imandra-PIF Integration Notes.
