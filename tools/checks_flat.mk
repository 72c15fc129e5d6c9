# flat timing across the hierarchy, one corner and mode a session
FLAT_STA = laypnr -exit -no_init -threads $(THREADS)

# the timer's warnings on missing parasitics, which the session reports by net
FLAT_PARASITIC_MESSAGES := STA-3366|STA-3192
