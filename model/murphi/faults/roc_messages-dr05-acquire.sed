# A snoop that meets an acquisition is answered at once
s/^  if acq_valid & acq_region = r then$/  if false then/
