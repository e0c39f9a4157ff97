/figure = "power_mw"/{n;s/^max = .*/max = 10.0/}
