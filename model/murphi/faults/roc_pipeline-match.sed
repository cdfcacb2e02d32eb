# The tracker match misses grants decided while the lookup is in flight
s/^        s3.match := tracker_hit(cmd_region(s3.tag)) | (granted & line = cmd_region(s3.tag));$/        s3.match := tracker_hit(cmd_region(s3.tag));/
s/^          s4.match := true;$/          s4.match := s4.match;/
