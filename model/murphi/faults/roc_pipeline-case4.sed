# One queue entry, and the arbiter counts clean entries but not the lookups in flight
s/^  PWQ_ENTRIES     : 3;$/  PWQ_ENTRIES     : 1;/
s/^  TAGS            : 2;$/  TAGS            : 3;/
/^liveness "slice can always drain"$/,$d
s/pwq_ok := pwq_clean() > pwq_claims();/pwq_ok := pwq_clean() > 0;/
