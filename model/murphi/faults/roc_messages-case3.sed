# The link layer keeps its lines across a core reset
/^rule "core reset"/,/^end;/s/^    acc_held\[l\] := false;$/    binv[l] := binv[l];/
