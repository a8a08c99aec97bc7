# Coverage exclusions, each with its reason
