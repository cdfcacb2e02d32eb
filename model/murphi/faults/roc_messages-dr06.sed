# A new command is looked up although its region has parked commands
s/^  if blocked(r) | has_parked(r) then$/  if blocked(r) then/
