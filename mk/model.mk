# Protocol models, run outside CI

MODEL_OUT := build/model
MODEL_RUN := protocol/run_model.sh
MODEL_THREADS ?= 8
MODEL_TIME_LIMIT ?= 600
export MODEL_THREADS MODEL_TIME_LIMIT

.PHONY: model model-tool model-messages model-messages-nosession model-window model-window-nopickhold

model: model-messages model-messages-nosession model-window model-window-nopickhold
	@cat $(MODEL_OUT)/*.summary

model-tool:
	@command -v rumur >/dev/null 2>&1 || \
	  { [ "$$(id -u)" = 0 ] && apt-get update -qq && apt-get install -y -qq rumur; } || \
	  { echo "model: the Debian package rumur is missing; install it with apt-get install rumur"; exit 1; }

model-messages: model-tool
	$(MODEL_RUN) protocol/messages.m $(MODEL_OUT) messages pass

model-messages-nosession: model-tool
	$(MODEL_RUN) protocol/messages.m $(MODEL_OUT) messages_nosession "ownership: slot freed" SESSION_CHECK false

model-window: model-tool
	$(MODEL_RUN) protocol/window.m $(MODEL_OUT) window pass

model-window-nopickhold: model-tool
	$(MODEL_RUN) protocol/window.m $(MODEL_OUT) window_nopickhold "order: new datagram ahead" PICK_HOLDS_BASE false
