eq-1: equivalence against newer RTL
===================================

The slice's equivalence failed (10,837 points differ, 711 registers without partner) because two make runs
started side by side both rebuilt the slice while the slice RTL was being edited, so the placed netlist was
older than the RTL it was compared with. A single run, which rebuilt the slice from the current RTL first,
passed. Runs that share a level's stages are no longer started side by side.
