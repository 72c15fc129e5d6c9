# the timer's note that a tied pin of a partition view may hide switching inside it; it
# comes out while the shift constraints ask for clock arrivals and is not a fault of theirs
AREA_TIMER_NOTES := STA-3793
