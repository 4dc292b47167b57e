# Slice views

The abstract and timing views of the routed flow slice, as the top reads
them. They are generated, not edited: `make slice-abstract` writes them
from the slice's final database (`flow/hla_slice/abstract.tcl` for the
LEF with the M6 corridor open, `flow/hla_slice/views.tcl` for one Liberty
view per corner, each in a session of its own: slow and fast for the top's
flow, typical for sign-off). Sign-off's `rebuilt` check
compares these copies with the ones just built.

| File | Contents |
|---|---|
| `hla_slice/hla_slice.lef` | abstract: M1 to M5 blocked, M6 blocked outside the corridor band |
| `hla_slice/hla_slice_slow.lib` | timing view at the slow corner |
| `hla_slice/hla_slice_fast.lib` | timing view at the fast corner |
| `hla_slice/hla_slice_typical.lib` | timing view at the typical corner (the kit's TT libraries) |
