# drops the pin scan_en from the partition's LEF, so that its Liberty views have a pin that the LEF lacks
/^  PIN scan_en$/,/^  END scan_en$/d
