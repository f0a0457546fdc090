# Both corners are loaded, and the reports name their scene (STA-1556).
check_run -allow STA-1556
