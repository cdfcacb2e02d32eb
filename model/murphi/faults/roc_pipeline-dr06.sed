# A new command is looked up although its region has parked commands
s/^     | recall_blocks(r) | allocated(r) | (s.kind = K_COMMAND & has_parked(r)) then$/     | recall_blocks(r) | allocated(r) then/
