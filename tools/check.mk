# Check scripts in laypnr, included by flow/check.mk

# $(call run_check,script,log,environment settings)
# One command whose status is the script's, so that a recipe can also expect the check to fail.
run_check = $(3) $(PNR) -threads $(PNR_THREADS) -no_splash -exit -log $(2) $(1) > /dev/null 2>&1
