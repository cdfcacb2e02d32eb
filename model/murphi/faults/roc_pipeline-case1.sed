# A freed region is unblocked in the cycle its tag is written invalid
s/^  END_HOLD        : 2;$/  END_HOLD        : 0;/
