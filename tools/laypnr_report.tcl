# A report ends by its own verdict, so none of the router's end-of-run checks
# is named. Under --no-guess the run still stops at anything dropped or guessed.
check_run {}

source $::env(REPORT_SCRIPT)
