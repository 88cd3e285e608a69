# Parasitics of the routed design at the slow and fast corners, for the closing ECO
# Extraction rewrites the stored wires, so this session writes no database.

source flow/libraries.tcl
read_db build/flow/routed.odb
source flow/extraction.tcl
extract_corners build/flow/extract/nominal.spef [list slow build/flow/extract/slow.spef fast build/flow/extract/fast.spef]
