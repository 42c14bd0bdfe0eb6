# Bad settings: a listing that is not in the LEVEL: TEXT form, which the check must not read past

export LISTED_MISSES = tests/cases/floorplan_listed_bad.txt
