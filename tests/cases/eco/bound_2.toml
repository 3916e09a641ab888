[[goal]]
figure = "nets_rerouted"
max = 2
