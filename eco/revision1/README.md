# Metal revision 1 of release 1.1

These files made metal revision 1, which added the read-only `REVISION`
register at 0x0C to release 1.1 by a change of Metal1 to Metal3 alone. They edit
release 1.1's final database by instance and net name, so they run only at
commit bc2792e (tag `v1.2`), where they sit in `eco/` and `signoff/` and where
`make revision` builds the revision and `make signoff` signs it off. The current
design is laid out anew and its database has other names, so no target of this
tree runs them, and CI does not read them.

| File | Use at commit bc2792e |
|---|---|
| `revision_edit.tcl` | Wires the spare cells of the register bank as the `REVISION` read path |
| `register_bank.patch` | The same change in the RTL, for the revision's synthesis and sign-off |
| `make_source` | Writes release 1.2's RTL and design description into a build folder |
| `rotator_tb.patch`, `rotator_model.patch` | Adds the `REVISION` case to the testbench and the model |
| `bench_fails` | Shows the revision's bench failing on release 1.1's register bank |
| `rotator_rev1.toml` | The revision's sign-off configuration, `signoff/rotator_rev1.toml` there |

The general parts, the held-wire routing (`eco/route_revision.py`), the final
stage of a revision (`eco/revision_final.tcl`) and the GDS comparison, stay in
use in this tree.
