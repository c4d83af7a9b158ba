# Cell names of a netlist for the shift simulation
# Every kit cell is simulated by its RVT model, since the flavours differ only
# in timing. Scan flops go to the delayed wrappers and clock gates to the
# project's own model, so both keep their names.
/^ *(ICG|SDFH)/!s/^( *[A-Za-z0-9]+_ASAP7_75t_)(L|SL) /\1R /
s/^( *SDFHx[0-9]_ASAP7_75t_)(R|SL) /\1L /
