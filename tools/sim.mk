# ======================================================================
# sim.mk  Simulator command lines of the project checks
# ======================================================================

SIM_THREADS ?= 2
SIM_SEED    ?= 1

# Four-state run of a compiled-and-run bench. The simulator ends with
# status 1 on $error, $fatal or a failed assertion.
# $(call SIM_RUN,file_list,top,log,options)
SIM_RUN = $(SIM) sim -f $(1) --top $(2) --seed $(SIM_SEED) \
          --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) $(4) > $(3) 2>&1

# Gate-level runs use the cells' functions only, without delays or
# timing checks.
SIM_GATE = -nospecify

# $(call SIM_INCLUDE,dir)
SIM_INCLUDE = +incdir+$(1)

# A bench compiled once into dir, so that several runs of it in
# parallel do not each compile it again.
# $(call SIM_CACHE,dir)
SIM_CACHE = --cache $(1)

# Time unit of sources that set none, as the sign-off bench runs
# $(call SIM_TIMESCALE,unit/precision)
SIM_TIMESCALE = --timescale $(1)
