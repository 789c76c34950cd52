# The run whose final database the hand-off and its committed tables come
# from, its build folder and sign-off's extraction of it.
HANDOFF_RUN   := fp-6
HANDOFF_BUILD := build/flow
HANDOFF_SPEF  := build/signoff/full/parasitics
