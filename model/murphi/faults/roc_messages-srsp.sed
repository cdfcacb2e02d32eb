# The home agent grants an acquire while its snoop of the region is unanswered,
# and takes the late answer as the answer to that snoop
/^      snooping\[r\] := false;$/d
/^      ignoring\[r\]\[snoop_tag\[r\]\] := true;$/d
s/^    if grant_it & owner\[r\] = OWNER_NONE & !snooping\[r\] then$/    if grant_it \& owner[r] = OWNER_NONE then/
