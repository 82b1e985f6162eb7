# Hand-off views
