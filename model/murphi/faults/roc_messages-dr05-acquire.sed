# A snoop that meets a sent acquire is answered at once
s/^  if acq_valid & acq_region = r & acq_state = ACQ_SENT then$/  if false then/
