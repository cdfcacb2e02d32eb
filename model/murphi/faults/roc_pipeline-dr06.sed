# A new command is looked up although its region has parked commands
s/^  if acquiring(r) | recall_blocks(r) | allocated(r) | (s.kind = K_COMMAND & has_parked(r)) then$/  if acquiring(r) | recall_blocks(r) | allocated(r) then/
