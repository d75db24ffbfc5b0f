# Hand-off views of release 1.3

These files are the views of release 1.3 (commit 447637c) that chip
integration takes. `make views` wrote them from the final database of dev
run R19, and the release run R20 built them again equal to these files.
`signoff run` compares each with the one that it builds (`[[rebuilt]]` in
`signoff/pif.toml`). Release 1.2's views are in this folder at commit
7271aeb, and release 1.1's at commit b9584cf.

| file | view |
|---|---|
| `pif.lef` | abstract: size, signal pins, VDD and VSS pins on the M7 straps, obstructions on M1 to M7 that leave the M7 supply pins clear |
| `pif.v` | final netlist, without tap and filler cells |
| `pif_slow.lib`, `pif_fast.lib` | timing models in `func` at SS and at FF, each written in a session of its own corner, from constraints without a driving cell on the clock ports |
| `pif_func.sdc`, `pif_shift.sdc` | stand-alone constraints of each mode, with the port budgets resolved to reference pins |

The GDS and the SPEF files are build outputs (`build/flow/6_final.gds`,
`build/flow/views/pif_slow.spef`, `build/flow/views/pif_fast.spef`). Their
sizes and checksums for R20 are in `runs/r20_release.rst`.
How the block is placed, clocked, supplied and programmed is in the
Imandra-PIF Integration Notes.
