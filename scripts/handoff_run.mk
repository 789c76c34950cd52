# The run whose final database the hand-off and its committed tables come from.
HANDOFF_RUN := fp-6
