# PROTOCOL MODELS
# Outside CI. Every configuration must end with "No error found." within five minutes, and
# every deliberate fault must be caught by the property that it breaks.
MODEL_DIR = build/model
MODEL_THREADS = 2
MODEL_CHECK = MODEL_LIMIT=300 sh model/check.sh $(MODEL_DIR)

.PHONY: model model-faults

# CONFIGURATIONS
# The pipeline model runs three times because one configuration holding all findings runs
# past five minutes. The constants given here replace those at the top of the file.
PIPELINE = model/store_queue_pipeline.m
PARITY = UPSETS=1 LOAD_BUDGET=1
MERGE = STORES=2 LOAD_BUDGET=2 LINES=1

model:
	$(MODEL_CHECK) l2_messages model/l2_messages.m 0 $(MODEL_THREADS) none
	$(MODEL_CHECK) pipeline $(PIPELINE) 0 $(MODEL_THREADS) none
	$(MODEL_CHECK) pipeline_parity $(PIPELINE) 0 $(MODEL_THREADS) none $(PARITY)
	$(MODEL_CHECK) pipeline_merge $(PIPELINE) 0 $(MODEL_THREADS) none $(MERGE)

# DELIBERATE FAULTS
# One thread each, so the counterexample is a shortest one.
STORE_TAKEN = invariant "a valid line holds every store taken" failed
ID_IN_USE = miss request for an id still being served
L2_LAG = invariant "the L2 lags only by the store-through in flight" failed
ID_FREES = liveness property "every miss id frees" violated
CACHE_MEMORY = invariant "the cache holds memory" failed
ONE_WAY = invariant "a line is in one way" failed
LOAD_MEMORY = load lane differs from memory

model-faults:
	$(MODEL_CHECK) l2_messages.fault1 model/l2_messages.m 1 1 '$(STORE_TAKEN)'
	$(MODEL_CHECK) l2_messages.fault2 model/l2_messages.m 2 1 '$(STORE_TAKEN)'
	$(MODEL_CHECK) l2_messages.fault3 model/l2_messages.m 3 1 '$(ID_IN_USE)'
	$(MODEL_CHECK) l2_messages.fault4 model/l2_messages.m 4 1 '$(ID_IN_USE)'
	$(MODEL_CHECK) l2_messages.fault5 model/l2_messages.m 5 1 '$(L2_LAG)'
	$(MODEL_CHECK) l2_messages.fault6 model/l2_messages.m 6 1 '$(ID_FREES)'
	$(MODEL_CHECK) pipeline.fault1 $(PIPELINE) 1 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline.fault3 $(PIPELINE) 3 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline.fault4 $(PIPELINE) 4 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline.fault5 $(PIPELINE) 5 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline.fault6 $(PIPELINE) 6 1 '$(ONE_WAY)'
	$(MODEL_CHECK) pipeline.fault7 $(PIPELINE) 7 1 '$(ONE_WAY)'
	$(MODEL_CHECK) pipeline.fault8 $(PIPELINE) 8 1 '$(LOAD_MEMORY)'
	$(MODEL_CHECK) pipeline_merge.fault10 $(PIPELINE) 10 1 '$(CACHE_MEMORY)' $(MERGE)
	$(MODEL_CHECK) pipeline_merge.fault11 $(PIPELINE) 11 1 '$(CACHE_MEMORY)' $(MERGE)
	$(MODEL_CHECK) pipeline.fault12 $(PIPELINE) 12 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline.fault13 $(PIPELINE) 13 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline.fault14 $(PIPELINE) 14 1 '$(CACHE_MEMORY)'
	$(MODEL_CHECK) pipeline_parity.fault15 $(PIPELINE) 15 1 '$(ONE_WAY)' $(PARITY)
	$(MODEL_CHECK) pipeline_parity.fault16 $(PIPELINE) 16 1 '$(CACHE_MEMORY)' $(PARITY)
