# Functional flops on no scan chain: cell, reason
spare_64_1 STATUS[4] flag of the RUN interlock, built from a spare DFFHQNx1, which has no scan input; a scan mux from spare cells would add a chain link whose hold could not be padded without new cells
