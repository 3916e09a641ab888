[[goal]]
figure = "nets_rerouted"
max = 1
