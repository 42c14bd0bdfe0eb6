# Bad settings: a listed miss whose check passes, so that its listing is out of date
# The project's own listing stays, so that the case fails only on the stale line.

export LISTED_MISSES = flow/listed_misses.txt tests/cases/floorplan_listed_stale.txt
