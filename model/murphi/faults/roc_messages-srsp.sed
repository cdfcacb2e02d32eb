# The home agent takes an acquire ahead of the snoop response it awaits
/^    & !(owner\[ha_req\[0\].region\] = OWNER_BLOCK & snooping\[ha_req\[0\].region\])$/d
