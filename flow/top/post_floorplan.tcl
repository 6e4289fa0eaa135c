# Scan flop swap
# Both stages of the two handshake synchronizers, and of the two that carry
# each side's reset into the other's logic, stay plain flops, so that no
# chain passes through a crossing. The reset synchronizers of each domain
# have an asynchronous reset and no scan twin, so the swap leaves them alone.
source [file join [file dirname [info script]] .. common scan.tcl]
swap_scan_flops -enable scan_en -exclude {*/acknowledge_sync/* */request_sync/* */core_reset_ring_sync/* */ring_reset_core_sync/*}
