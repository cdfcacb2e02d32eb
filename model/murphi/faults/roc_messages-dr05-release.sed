# A snoop for a region under recall is answered at once
/^  & !(recall_active & recall_region = ha_snp\[0\].region)$/d
/^  & !(owned(ha_snp\[0\].region) & recall_active)$/d
s/^  elsif owned(r) then$/  elsif owned(r) \& !recall_active then/
