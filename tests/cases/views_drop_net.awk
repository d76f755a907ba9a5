# The first net of the parasitics is left out
/^\*D_NET / && !dropped { skipping = 1; dropped = 1; print "dropped " $2 > "/dev/stderr" }
!skipping { print }
/^\*END/ && skipping { skipping = 0 }
